T3: top clock tree does not converge
====================================

The top's tree must bring ``clk_core`` to every flip-flop and SRAM clock pin, inside the partitions too, between 4.2
and 5.1 ns at the slow corner. The partitions' own trees add 1.56 (``clk_core``), 1.84 (``clk_link``) and 1.74 ns
(``clk_bin``) from their pins, read from views written from the partition's tree database.

Four variants were tried:

==================================================  =============================================================
Variant                                             Outcome
==================================================  =============================================================
stock tree, counting the partitions' latency        ``clk_core`` 4.38 to 5.58 ns, but delay chains at the root in
                                                    front of the gates put ``clk_link`` and ``clk_bin`` at 16.8 ns
trees only below the three gates, root buffered     ``clk_core`` skew 2.8 ns
``-no_insertion_delay`` and a post-tree hook that   top flip-flops 3.11 to 3.76 ns, partition flip-flops 4.71 to
balances each partition's three pins                6.05 ns, pins of one instance 0.10 to 0.24 ns apart
delaying the top's register trees                   not possible: the builder makes one mixed tree per gate
==================================================  =============================================================

With the third variant, after repair at both corners:

=========  ====================  =========  ==========  =========
Clock      Slow setup (WNS/TNS)  Slow hold  Fast setup  Fast hold
=========  ====================  =========  ==========  =========
clk_bin    -0.973 / -29.1        -0.100     +2.312      -1.109
clk_core   -2.307 / -302.6       +0.050     +2.227      +0.064
clk_link   -6.193 / -1472        +0.533     -0.351      -0.845
=========  ====================  =========  ==========  =========

Hold repair against the 2.1 to 2.3 ns by which the top's registers lead the partitions' put long delay chains on
``up_data`` into the partitions, which broke setup. The run was stopped at the tree, and no routing was started.

Diagnosis: the stock trunk from the west-edge clock pin to the clock centre (1.7 mm) and on to the outer partitions
(1.3 mm) already reaches the partition pins at 3.1 to 4.5 ns; with 1.6 to 1.8 ns inside, they land beyond 5.1 ns.
The next attempt is a hand-built trunk: for each gate, the partition pins on a branch of their own reached at about
2.4 to 2.9 ns, and one delay on the top's register branch that matches the partitions' internal latency.
