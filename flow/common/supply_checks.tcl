source flow/common/checks.tcl
check_supplies
