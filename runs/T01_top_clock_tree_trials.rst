=========================================
T01: Clock tree trials of ``lashio_srp``
=========================================

The top's clock tree was tried in scratch sessions on two placements: the
one of P02 (lane abstract from placement) and a placement on the routed
lane of L05. Each trial ran the tree, the clock hooks and the functional
SDC, with placement parasitics, and stopped before timing repair. The
figures are at the slow corner unless said otherwise.

Stock tree with the lanes on the macro tree
============================================

The tree builder put the four lanes on the macro tree of ``clk`` with the
53 clock gates, and balanced the register tree against it with a chain of
47 BUFx12 delay buffers ahead of ``clk_regs``:

.. code-block:: text

   clk regs n=3495 min 1020.8 max 1265.8 mean 1218.2
   u_lane2 clk  slow 387 ps, with a 699 ps slew behind one leaf buffer driving 226 fF
   hold WNS slow -745.3 setup WNS -1018.4

Lanes cut before the tree
=========================

The lane clock pins are now cut before the tree, like the SRAMs'. Without
the lanes the top's registers came to 327 ps. A first reattachment fed each
lane from the nearest early tree net, which was the port net itself, and
its four long wires slowed the whole tree to 412 ps while the lanes' own
registers came to 670 to 700 ps. A BUFx12 at the clock port now drives a
branch of its own to the four lanes, with a BUFx4 at each lane pin. The
lane pins then came to 202 to 243 ps, so the lanes' registers, 216 ps
further on by the lane's Liberty view, came to 418 to 460 ps, about 100 ps
behind the top's. The hook therefore delays the top's tree at its root
until the two meet:

.. code-block:: text

   [INFO FLW-0938] u_lane0: clock pin at 201.5 ps through 1 buffers, its registers at 418.0 ps, the top's at 326.8 ps
   [INFO FLW-0939] clk: 5 buffers at the root of the top's tree, its registers at 420.6 ps, the lanes' at 428.7 ps

With the SRAMs joined and the SDC read on the built tree:

.. code-block:: text

   clk slow regs n=3495 min 397.0 max 478.9 mean 423.8
   clk fast regs n=3495 min 238.1 max 287.8 mean 256.7
   u_lane0 clk  slow 188.5 ps  fast 136.0 ps

Constraint finding
==================

The worst setup path before repair ran from ``rst_n`` through the test-mode
reset bypass into the counters, -263.5 ps against the one-period bound,
because its input delay counts from the mean clock arrival (452 ps). Sign-off
times that bypass only in shift mode, at the shift period, and the flow SDC
now gives both reset ports that bound. The functional path of each ends at
a synchronizer's first stage.

Not judged in these trials: timing repair, routing and the top's hold.
