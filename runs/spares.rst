Spare cells and the metal-only size change
==========================================

Release 1.2 puts spare cells into the base layers and makes one functional
change, the largest add size, in metal only on the routed base and late
change. The runs below decided how the spares are placed, how the clock
tree takes their flops, and how the change is made and checked.

Placing the groups
------------------

The first set seeded a group at the centre of the placed cells of each
30 um tile and added groups at the farthest cell until every cell had one
within 22 um. Placement read 21.4 um, but the routed base failed the new
reach item of the floorplan check:

.. code-block:: text

   FAIL  spare reach: ... within 25.820 um of one of 44 spare group centres,
         farthest hold11295 at (120.798, 65.745) um, limit 25 um

Routed hold repair had put buffers beside the SRAM pins in the channels,
where placement left no cell. Counting the macros' signal pins as cells
(48 groups) made it worse on the next routed base, 38.5 um at a repair cell
at (22.4, 43.3) um, because no group stood in the south-west channels at
all. The groups are now seeded over the standard-cell area itself: every
point outside the macros and their halos is sampled every 2 um, a group is
seeded at the free point nearest each tile's centre, and groups are added
at the farthest point until every point has one within 21 um.

====================  ======  =====  ========  ==================
Seeding               Groups  Cells  Area      Reach, routed base
====================  ======  =====  ========  ==================
Placed cells          44      528    58.4 um2  25.8 um, failed
Cells and macro pins  48      576    63.7 um2  38.5 um, failed
Free area             45      540    59.7 um2  21.1 um
====================  ======  =====  ========  ==================

The check was seen to fail at a 1 um limit and with the groups renamed, and
the cell report at a 0.1% area limit, with one group's flop removed, and on
a netlist without spares.

The clock tree with spare flops
-------------------------------

With the spare flops in the south-west channels the tree stage stopped:

.. code-block:: text

   Clock tree: no tree buffer is early enough for the SRAM branch 0
   (0 taps, earliest inf ps, mean 315.7 ps)

The tree builder, with the platform's dont-use list in force, had put an
``INVx11`` at the first level and more inverters below it, so no trunk net
carried the clock in its own sense. Given buffers alone (``-buf_list``) it
built 577 buffers, 7 to 9 deep, with the registers' mean arrival at 369 ps
at the slow corner, against about 311 ps in release 1.1. Judged at the tree
stage, a list from ``BUFx4f`` up with ``BUFx12f`` at the root gave 327 ps
and 485 buffers, and the routed flow's setup slack rose from 58.6 to
71.0 ps, so that is the setting.

Finding and making the change
-----------------------------

``flow/eco_size.tcl`` found, on the routed base, the net that is high for
a size of 0 (an ``AND4`` over four ``AND5`` trees of the 32 size-field
registers) and the net that is high while the upper byte is 0 (the
``AND5`` over bits 24 to 31). It learned each net's sense from the cells'
Liberty functions and checked both at six sizes from 0 to 2^32 - 1. The
patch is ``NAND(INV(size zero), upper byte zero)``, which drives the old
net's loads.

==============================  ===============  ===============
Figure                          ``fix``          ``eco_fix``
==============================  ===============  ===============
Spares used                     one ``NAND2x1``  the same two
                                and one
                                ``INVx1`` of
                                one group
Nets rerouted                   5                5
Wire added                      25.0 um          25.1 um
Changed paths, setup at SS      +693.6 ps        +693.6 ps
Changed paths, hold at FF       +61.6 ps         +61.6 ps
Cells added, moved, resized     0                0
==============================  ===============  ===============

The figures are the script's own, on extraction, from the layouts of the
release run. With a reach of 1 um the script stopped as intended:

.. code-block:: text

   Error: eco_size.tcl, 246 ECO: no unused spare nand within 1.0 um of (8.0, 137.2)

The first frozen check held M1 to M7 and failed on exactly the five touched
nets (new ``VIA12`` to ``VIA67`` cuts and wires), with base layers, ports,
pins, pin order, outline and clock tree unchanged. The configurations now
hold the layers above M7, which carry only the power grid.

Proofs with spare flops
-----------------------

The spare flops are registers that the RTL lacks. The proof of the routed
base against the RTL gave no answer with them (no relation between the
registers found, 45 candidate registers without a partner). The same
netlist with the spare flops replaced by tie cells was proved equal, which
showed the cause, and naming the reset (``rst_n`` low for three ticks at
the start) proved the real netlist, spares included. The fix revisions'
chains are proved against their start layouts with ``scan_en`` held at 1,
where the change cannot be seen.
