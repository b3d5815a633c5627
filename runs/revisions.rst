Revisions, grades and derivatives
=================================

``aon_matcher`` is built as nine routed layouts. The integration notes give
the one that each chip, floorplan and product takes (Revisions and the
largest add size), and ``doc/handoff.rst`` their views.

==========================  ============================================================
Layout                      What it is
==========================  ============================================================
``base``                    Routed from the RTL, with spare cells in the base layers
``eco``                     Late change: an I/O ECO of the routed base, event input and
                            leg output budgets at 625 ps, leg link 60 um further south
``fix``                     ``base`` with adds above 2^24 - 1 rejected, made in metal only
``eco_fix``                 ``eco`` with the same change, made by the same script
``aon_matcher_fast``        The 900 MHz grade: base layers of its own at 1.111 ns, in the
                            slot of ``base``, with the size rule of ``fix``
``aon_matcher_fast-eco``    The late change made on the routed grade, at 1.111 ns
``aon_matcher_wide``        The turned slot: the fix revisions' netlist at 1.25 ns laid
                            out in the second chip's slot, turned a quarter turn, with
                            its own outline, pins and power feed
``aon_matcher_quad``        The four-bank derivative: the fix revisions' function at
                            1.25 ns with four 256x256 depth macros instead of eight
                            256x128, base layers of its own in the slot of ``base``,
                            with the base's outline and pins
``aon_matcher_quad-eco``    The late change made on the routed four-bank derivative
==========================  ============================================================

How each is built
-----------------

The base revision is synthesized from the RTL and laid out with
``flow/config.mk`` (``runs/layout.rst``, ``runs/signoff_base.rst``). The
late change is a script on a copy of the routed base database
(``runs/eco.rst``). The fix revisions' RTL and model are the released ones
with the patch in ``eco/`` applied to a copy (``make fix-source``), so the
frozen sources still rebuild the base, and the size change is made in metal
only on copies of ``base`` and ``eco`` (``runs/release_1_2.rst``).

The grade is built from its own copy with the same patch (``make
fast-source``), synthesized at its own period, and laid out by the same
flow with ``flow/config_fast.mk`` (``runs/fast.rst``). The turned slot
takes the fix revisions' netlist into its own floorplan with
``flow/config_wide.mk`` (``runs/wide.rst``). The four-bank derivative is
built from its own copy with the size patch and the patch
``quad/four_bank.patch`` (``make quad-source``), synthesized with the
256x256 view, and laid out with ``flow/config_quad.mk``
(``runs/quad.rst``). The late change's one script makes the grade's and
the derivative's late changes on copies of their routed databases, under
their own settings (``runs/late_change.rst``).

Synthesis gives 36,876 cells for the base, 36,850 for the patched copy,
37,731 for the grade's copy at 1.111 ns and 36,582 for the four-bank copy,
and scan, spares, the clock tree and the repairs bring the placed counts to
43,285, 43,937 (grade), 42,796 (turned slot) and 41,079. ``LEVELS`` stays
at its largest value of 32. The RTL was frozen at commit ``bb866e5``, and
release 1.1 changed only the SRAM wrappers, at commit ``71ed742``. Releases
1.2 to 1.6 changed no shared RTL file: the largest add size is the patch
``eco/order_size.patch``, neither the grade nor the turned slot needed a
patch of its own, and the four-bank shape is the derivative's own patch.
Release 1.7 mends four defects in the shared RTL, and both patches apply
to it unchanged (``runs/rtl_mends.rst``).

The grade's slack, power and cell area are held to its own limits, which
scale the 800 MHz ones to the shorter period. The turned slot's and the
four-bank derivative's cell area is held to 6,700 um2. The turned slot's
leg link needs no free span, since the second chip has no late change. The
setup aim of +50 ps at the slow corner is the project's own, above the
specification's limit of 0 (the specification, Timing budget).

The turned slot
---------------

In the second chip the slot is turned a quarter turn clockwise, and the
derivative ``aon_matcher_wide`` has one macro row on the south edge and the
links on the long north edge:

.. image:: aon_matcher_wide_routed.png
   :width: 400

The four-bank derivative
------------------------

The four-bank derivative ``aon_matcher_quad`` has the base's outline and
pins, with one face-to-face pair of 256x256 depth macros in each of the two
upper rows. Its late change has the same cells in the same places:

.. image:: aon_matcher_quad_routed.png
   :width: 200
