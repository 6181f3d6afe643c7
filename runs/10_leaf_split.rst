Clock leaf nets split at the tree stage
=======================================

``make signoff`` ran on a clean clone of commit c526fac into an empty build folder, with the clock
tree stage splitting leaf nets whose registers span more than 60 um. The run stopped in the first
ECO stage after 67 minutes, when the kernel ended its detailed route for lack of memory while the
detailed route of run ``11_slvt_gates`` ran beside it. It reached no sign-off.

Cause
-----

The 4 clock pins at 67.4 ps at TT in run ``07_closure`` hang on the last leaf net of fine banks 0
and 1. The tree builder puts the registers that its clustering leaves over in a bank on one last
leaf, whatever their spread, so those leaf nets spanned 107 um against the 60 um asked for. The
tree stage's placement estimate at TT already gave 67.3 ps on them, so the miss shows before
routing:

::

   worst TT slew  sinks  x span  y span  leaf net
   67.3 ps        16     106.8   12.2    clknet_leaf_23_g_fine[0].bank.bank_clk
   63.8 ps        7      107.0   15.7    clknet_leaf_23_g_fine[1].bank.bank_clk
   55.8 ps        9      101.6   11.9    clknet_leaf_23_g_fine[5].bank.bank_clk

Fix
---

After the tree is built, a leaf net whose registers span more than 60 um in x or y is cut at the
widest gap between them along its longer side, again until every part spans 60 um or less. Each
new part gets a leaf buffer of the first one's size, driven from the same net, at the centre of
its registers. Five nets were split, each in two:

::

   leaf net clknet_leaf_23_g_fine\[0\].bank.bank_clk split into 2: registers 11 at 29.1, 5 at 130.0 um
   leaf net clknet_leaf_23_g_fine\[1\].bank.bank_clk split into 2: registers 2 at 45.4, 5 at 150.3 um
   leaf net clknet_leaf_23_g_fine\[5\].bank.bank_clk split into 2: registers 3 at 85.0, 6 at 184.2 um
   leaf net clknet_leaf_126_clk_regs split into 2: registers 2 at 23.5, 4 at 95.5 um
   leaf net clknet_leaf_218_clk_regs split into 2: registers 17 at 137.7, 3 at 185.4 um

============================================ ============== ==============
Figure                                       Run 07         Run 10
============================================ ============== ==============
worst clock pin slew at TT, tree stage       67.3 ps        44.8 ps
worst clock pin slew at TT, extracted        67.4 ps        37.9 ps
last register at SS, tree stage              333.4 ps       333.4 ps
hold buffers, tree stage                     909            909
detailed route                               0 markers      0 markers
============================================ ============== ==============

The extracted figure of run 10 is the project's reading of ``final.spef`` at TT alone, not the
sign-off command's, which the run did not reach.

What stopped the run
--------------------

The first ECO stage found 14 load pins over the 320 ps slew limit at SS on the extracted wires, all
on one net of 115 loads (``net7617``, driven by the placement buffer ``place7618``, BUFx10 LVT):

::

   misses on the extracted wires: 14 slew, hold 3.8 ps
   _070733_/B                            320.00  320.80   -0.80 (VIOLATED)

Its driver's output slew is 137 ps, and the placement estimate gave 141 ps at the loads with the
same capacitance, so the excess is the resistance of the routed net among its 115 pins in about
11 x 5 um. The ECO stage inserted one buffer and began to route again, and its detailed route was
ended by the kernel at 29 GB. The failure was a scheduling fault of the two runs, not of the flow,
and the stage's route was not seen to finish.
