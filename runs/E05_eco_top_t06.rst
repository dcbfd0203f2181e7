==============================================
E05: the top after the change, on T06
==============================================

E05 reassembled the top of run T06 with the changed lane of run E03
(``make eco-views eco-top eco-top-views``, commit ded5b39 with the views
holding ``scan_mode`` low) and ran ``signoff run
signoff/lashio_srp_eco.toml --record`` on it (4 threads, about 45
minutes), with ``make own-checks-eco`` beside it.

The run gave SIGNOFF FAIL with 29 checks passed. frozen (25 of 25 items:
no cell added, moved or resized, no wire of the top changed), equiv, rtl,
bench, gatesim, mutants, crossings, slack (36 of 36, setup +17.4 ps and
hold +10.5 ps, as before the change), electrical, ir, lvs, drc and levels
passed. The two lane reset misses of E04 are gone with the changed lane's
views written with ``scan_mode`` held low. The one miss is the clock pin
of S10, which the change does not touch:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 509 s
           fail slew/func/TT: 64.204 ps (at most 60), u_list.lane_valid[2]$_SDFF_PN0_/CLK; 1 of 3606 pins over

The own checks on the changed design passed, apart from flat timing at
the fast corner, which misses hold by 6.2 ps at the same three inputs as
before the change. Inside the lanes, flat timing gives setup +25.4 ps and
hold +9.5 ps. The changed lane's LEF equals the frozen one in outline,
135 pins and 171 pin shapes, and the top's GDS holds four copies of the
changed lane's layout.
