================================================
T04: ``lashio_srp`` to GDS on the lanes of L08
================================================

With the pins spread over their spans and kept clear of cells (T03), the
top was placed on the lane views of L08 and built to GDS (``make
top-final``, 8 threads; placement to global route 21 minutes, detailed
route to GDS 28 minutes). Placement read -50.7 ps at the slow corner with
ideal clocks, and repair after the tree and after global route met timing
with placement and global-route parasitics. Global route had no overflow
(14.3% usage, 1.4% on M7), and detailed routing now converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5224.
   [INFO DRT-0199]   Number of violations = 572.
   [INFO DRT-0199]   Number of violations = 263.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The figures by stage are listed in the following table.

=====================  ================  ================  ================
Figure                 Clock tree        Global route      Final, extracted
=====================  ================  ================  ================
Setup WNS slow         +1.5 ps           +0.1 ps           -8.4 ps
Setup TNS slow         0                 0                 -26.7 ps
Hold WNS fast          +9.8 ps           +7.8 ps           +4.6 ps
Insertion, slow mean   428.1 ps          439.4 ps          429.5 ps
Skew, slow             76.0 ps           78.8 ps           63.2 ps
Cells                  20,533            20,760            20,760
=====================  ================  ================  ================

The tree hook put five BUFx12 at the root of the top's tree, which brought
its registers to 424.2 ps against the lanes' 433.1 ps.

Setup miss
==========

The five failing endpoints are list words of stage 6, whose half select
fans out to 240 bits:

.. code-block:: text

   u_list.stage5_half$_DFF_P_/QN  ->  _13744_ (INVx4, 45 loads)  ->  place3438 (BUFx5)
     ->  wire8015 (BUFx16f)  ->  _18640_ (AO21x1, 23.2 fF, 366 ps slew)  ->  u_list.stage6_word[228]/D
   launch clock 489.8 ps, capture clock 396.1 ps, slack -8.4 ps

The AO21x1 drives a long wire, and its slew (366 ps) is over the sign-off
limit of 320 ps at eight pins. Both came with extraction: the global-route
estimate had met timing by 0.1 ps and kept every slew within the limit.
Repair before routing now keeps 20 ps of setup and 20% of slew in hand,
and a scripted stage after detailed routing sizes up cells on paths that
still miss (T05).

The first sign-off run on this top (S08) also found the top's IR drop at
4.3% on VDD and 4.7% on VSS, which the power grid change of T05 answers.
