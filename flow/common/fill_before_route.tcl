# fill cells go in ahead of the detailed router, so that it sees their rails
filler_placement $::env(FILL_CELLS)
global_connect
