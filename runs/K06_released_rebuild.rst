=====================================================
K06: the 1.25 GHz design rebuilt after the grade
=====================================================

The grade changed files that the 1.25 GHz flow also reads: both
functional SDCs and flow settings take the core period from
``CORE_PERIOD`` (800 ps unless set), the view recipes became shared
procedures, and the clock hook passes ``POST_CTS_REPAIR_ARGS``, which
only the grade's top sets. Each reads the released values when no grade
is set. To show it, the 1.25 GHz lane was built again at commit 254657a
(``make NUM_CORES=8 lane-final``, 23 minutes) and the top to placement
(``make NUM_CORES=8 top-place``), and compared with the rebuild of
commit 8a4804d of run K01, made at the same thread count.

========================  ==================================================
Result                    Comparison with the rebuild of 8a4804d
========================  ==================================================
Lane synthesized netlist  byte-equal
Lane final DEF            equal apart from its date line
Top synthesized netlist   byte-equal
Top databases             ``1_synth``, ``2_floorplan``, ``3_3_place_gp``
                          and ``3_5_place_dp`` byte-equal
Top written SDC           the same lines, two of them in another order
========================  ==================================================

Run R02 showed that a rebuild of the released commits gives the layouts
of L08 and T09, so the lane's layout is still that of L08.

Not run here: the top's clock tree, routing and final stages, the late
change and the reassembled top at this commit, and the sign-off of the
1.25 GHz design, each for lack of time in the session. The clock hook's
change is the only shared change those stages read beyond the placement
stages compared here.
