==============================================
E06: the top after the change, on T09
==============================================

E06 reassembled the top of run T09 with the changed lane of run E03
(``make eco-top eco-top-views``, commit 4ad51ff; the changed lane's views
of E05 were current) and ran ``signoff run signoff/lashio_srp_eco.toml
--record`` on it (4 threads, about 45 minutes), with ``make
own-checks-eco`` beside it. It gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS lashio_srp-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

frozen passed with 25 of 25 items: no cell of the top was added, moved or
resized, and no wire or via of M1 to M9 changed against the DEF of the
signed-off top. equiv and rtl proved the final netlist against the
patched RTL, the patched testbench passed on the RTL and both netlists
(adjacency SIDs take their label from the cache entry, prefix SIDs keep
theirs), and slack, clocks, electrical and ir gave the figures of S12. The
own checks on the changed design all passed: flat timing in both modes
(func setup +17.4 ps at the top and +25.3 ps in the lanes, hold +0.7 ps
and +9.5 ps), the changed lane's LEF equal to the frozen one, and four
copies of the changed lane's layout in the top's GDS.

``make handoff`` then wrote the views of both levels after the change
into ``build/handoff``: GDS, LEF, Liberty at three corners, netlist, SPEF
for each corner and the SDC of each mode.
