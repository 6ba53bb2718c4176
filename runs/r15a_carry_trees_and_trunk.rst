r15a: carry trees through ABC, and the trunk buffers above the leaves
====================================================================

Run r15a is a set of development runs on commit 2d6fcc0 and the working
tree after it. The synthesis variants ran ``flow/synth.tcl`` (35 to 45 s
each) and were timed in OpenSTA on the synthesized netlist alone: SS
Liberty of the LVT cells, an ideal 891 ps clock, no wires, no buffering.
Those figures compare netlists with each other; they are not the timing of
the placed design. The tree variants ran the clock tree stage up to its
branch balancing on the placement in the main build folder (the inputs of
run r14 with the regrouping of commit 2d6fcc0). They decided commits
20204dd and b231ee2.

Carry trees
-----------

Yosys maps the additions to a Brent-Kung carry tree. The ABC script of the
flow (``abc -D 891`` with Liberty: strash, fraig, scorr, dc2, dretime, dch,
nf) gives them back as ripple chains of MAJ cells, and the write data of
the accumulator memories was the setup limit of runs r09 to r14 (record
r14). Only the cone in front of the registers or pins named was mapped
apart, before the rest of the design, with the variants below.

.. code-block:: text

   write data: read-word registers to u_accum_mem1.u_ram/wd_in, worst path at SS, no wires
   flow script, whole design (commit 2d6fcc0)                 954.4 ps   cell area 6812.9 um2
   flow script on the cone alone, -D 400 and -D 250          ripple kept  cell area 6825.6 um2 (both)
   a: no dc2 and dretime (strash fraig scorr dch nf)          495.2 ps   6828.7 um2
   b: delay balancing first (strash &b -d dch nf)             516.3 ps   6828.4 um2
   c: nf alone on the structural AIG                          551.4 ps   6833.3 um2
   a with -D 760 and -D 450                                   495.2 ps   identical netlist

   stage-29 products: u_accumulator.energy_28 to y_energy_29[21]/D
   flow script                                               1144.5 ps
   a, one ABC run for write data and products together        908.0 ps   (write data 665.6 ps)
   a, one ABC run for each cone                               844.7 ps   (write data 495.2 ps)
                                                                         cell area 6885.1 um2, 49,654 cells

Variant a, one run a cone, went into the flow. The products were mapped too
because at the tree stage of run r15 (the write data alone mapped so) they
were the worst paths (-9.8 ps at SS). A check in the script stops
synthesis when a cone selects fewer than 96 cells; with a wrong register
name for the products it stopped with ``synth: cone products not found (0
objects.)``.

The cluster stream's priority pick (u_cluster_stream.pending to shift_30,
a chain of 12 AND cells from the lowest-pending search) was tried the same
way and is not in the flow:

.. code-block:: text

   flow script                                                928.7 ps
   a on the D cones of all u_cluster_stream registers         790.4 ps   cell area +49.4 um2
   b on the same cones                                        847.0 ps   cell area +60.1 um2

Trunk buffers above the leaves
------------------------------

On the main build's placement the tree builder's branches, before the
balancing buffers, came out as follows (mean register clock arrival per
branch at SS, placement parasitics, 411 branches):

.. code-block:: text

                                             min     p50     p90     p99     max
   tree builder as is                      215.4   287.6   303.9   334.6   342.9  (clkbuf_leaf_40_clk_regs)
   every trunk buffer at its loads' centre 225.4   296.5   318.0   327.0   328.4  (25 buffers moved)
   buffers above the leaves only           215.4   282.7   299.2   305.6   308.6  (4 buffers moved)

The latest twenty branches of the first row hang on two buffers:
clkbuf_3_7__f_clk_regs at x = 122 um drives 16 leaf buffers between
x = 177 and 219 um, 111 ps from its input to theirs; clkbuf_3_3__f_clk_regs
at x = 55 um drives leaves up to x = 141 um, 70 ps. Moving the levels
above as well lengthened the nets that feed the moved buffers, and the
median rose by 9 ps. The third row went into the tree stage (a buffer that
drives only leaf buffers moves when its farthest load is over 50 um away),
since balancing brings every branch up to the latest one.

ECO setup repair and RSZ-0074
-----------------------------

In run r15 the ECO's setup repair stopped on RSZ-0074 again (net _01821_,
u_accumulator.energy_28[3]_reg/QN, "found route to 1 pins, expected 3").
A trial session ran the ECO stage on run r15's routed database with
``estimate_parasitics -placement`` ahead of reading the extraction, so that
the repair would estimate the nets it changes from placement rather than
from the global routes. It stopped with the same message on the same net
two minutes in, so the repair builds its trees from the global routes
whatever the estimate, and the change was not kept. The trial was then
stopped with ``pkill -f flow/eco.tcl``, which also stopped the ECO session
of run r16 (record r16).
