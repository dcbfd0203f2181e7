==============================================
E04: the top after the change, on T05
==============================================

E04 was the first run of the scripts that reassemble the top with the
changed lane (``make eco-views eco-top eco-top-views``, then
``signoff run signoff/lashio_srp_eco.toml`` and ``make own-checks-eco``),
on the top of run T05 and the changed lane of run E03, at commit 8ef37fa
with the scripts uncommitted. The top's database was copied unchanged, and
its GDS was merged again with the changed lane.

The sign-off run gave SIGNOFF FAIL with 27 checks passed. frozen (25 of
25 items, no cell added or moved), equiv, rtl, levels, lvs, gatesim,
mutants and crossings passed, and the changed lane's LEF was byte-equal to
the frozen one. drc, the slew misses and hold (-1.3 ps) were those of S09.
Setup missed at 60 endpoints instead of 58: the two more were lane reset
inputs.

.. code-block:: text

   u_lane1/rst_n   -8.3 ps
   u_lane3/rst_n  -17.3 ps

The changed lane's slow view gave ``rst_n`` a setup constraint of
110.4 ps against 14.4 ps in the frozen view. The views were written from
the lane's flow SDC, which leaves ``scan_mode`` free, and the path from
``rst_n`` through the test-mode reset bypass to the label registers now
passes the resolve-enable spares. The top's functional mode holds
``scan_mode`` low, where that path does not exist, and flat timing found
no miss there. The changed lane's views are now written with
``scan_mode`` held low (``ABSTRACT_CASE`` in ``eco/eco.mk``). The frozen
lane's views, written again with the same script and no held port, came
out byte-equal to those of L08.
