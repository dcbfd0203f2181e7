=================================================
E02: The adjacency label ECO on L07 and on L08
=================================================

After E01, the ECO script was run on the lanes that signed off, first on
L07 (start database MD5 ``fff4d826``) and then on L08, the lane that the
top now uses (``make eco-gds``, 3 and 4 threads).

L07: an untouched pin without access
====================================

The script found its patch points and rewired 48 spares as in E01, but the
detailed router stopped at its first iteration on a pin of a net that the
change did not touch:

.. code-block:: text

   [ERROR DRT-1231] Pin out_data\[27\]$_SDFF_PP0_/SE does not have access point

``flow/srp_lane/eco.tcl`` now catches this error, takes the pin from the
log, removes the wire of that pin's net with new guides, and runs the
router again, at most eight times. The second attempt released ``net82``
(a scan enable branch) and routed on:

.. code-block:: text

   [WARNING FLW-0963] net82 loses its wire: out_data\[27\]$_SDFF_PP0_/SE has no access point
   [INFO DRT-0199]   Number of violations = 1644.
   [INFO DRT-0199]   Number of violations = 87.
   [INFO DRT-0199]   Number of violations = 87.
   [INFO DRT-0199]   Number of violations = 87.

The 87 markers (33 M2 shorts, M3 spacing, end-of-line and shorts) did not
move for three iterations, and the run was stopped after 18 minutes. L07
was then replaced by L08, so this was not pursued.

L08: the patch points moved
===========================

On L08 the script stopped before any change:

.. code-block:: text

   [ERROR FLW-0958] The punt net of the next hop is not a NAND2 output

The next-hop bit 0 register still reads a NOR2 of its register and the
punt net, but synthesis of commit 97064ed builds the punt as a NAND3 of
the type and neighbor term, the range check and the status term, where
the netlists of L04 to L07 had a NAND2 of a resolve enable and the range
side. The RTL of the label stage did not change. The script finds its
points by the structure of one synthesis, so it does not serve this
netlist.

Open
====

* The ECO script must find the range input of a punt gate with any number
  of inputs, and build the resolve enable from the others with the spares
  left (4 AO22, 4 AO21 and 2 OR2 after E01's 48).
* The router's stall on L07 after a released net was not diagnosed.
* ``make signoff`` runs the ECO after both levels, and fails there until
  the script serves the signed-off lane.
