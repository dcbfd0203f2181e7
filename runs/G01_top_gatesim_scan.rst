====================================================
G01: Scan run of ``lashio_srp`` on gates
====================================================

In S09 the gate-level simulation of the top passed 22 of its 24 items. The
two misses are the scan run on the synthesized and on the final netlist,
from every start, while the same run passes on the RTL. This run looked
for the cause in the netlist, the cell and SRAM models, the testbench and
the simulator. The gate simulation was rebuilt outside the sign-off
command from the build and run commands it leaves beside its logs
(Verilator 5.046 with the same options, the C++ compiled with 3 threads),
on the netlists of T05 that S09 judged and the testbench of commit 1f99813.
The rebuilt model fails as S09 did:

.. code-block:: text

   BENCH FAIL req_ready still low at edge 3 after the core reset ends (cycle 42, time 33200)

Netlist checks
==============

The whole gate-level build (flattened top, kit cells from Liberty, SRAM
models, lane RTL and testbench) was verilated again with ``-Wall`` and
without the command's ``-Wno-lint``, ``-Wno-style`` and ``-Wno-UNOPTFLAT``.
Neither netlist gives MULTIDRIVEN, UNOPTFLAT or ALWCOMBORDER. The one
warning on a design net is expected, because the sign-off command's reset
probe uses ``rst_n`` as an edge while the first synchronizer stage samples
it:

.. code-block:: text

   %Warning-SYNCASYNCNET: flat.sv:3:60: Signal flopped as both synchronous and async: 'lashio_srp_tb.__Vcellinp__dut__rst_n'

Yosys ``check`` on the flattened top reports ``Found and reported 0
problems`` (no logic loop, no conflicting driver). Its 55 inferred latches
are the clock-gate cells. The reset block in the synthesized netlist is
listed in the following table. Its only loop passes through the
``core_rst_n_delayed`` register, so the test-mode bypass has no
combinational loop and drives no clock pin.

============  ===========  ============================================================
Net           Cell         Function
============  ===========  ============================================================
``n_so9881``  ``_18836_``  ``rst_n | ~scan_mode``
``n_so9882``  ``_18837_``  ``~core_rst_n``, from ``n_so9881``, ``scan_mode`` and ``core_rst_n_delayed``
``n_so9945``  ``_18893_``  ``ready_rst_n``, from ``n_so9881``, ``scan_mode`` and the synchronizer output
============  ===========  ============================================================

Cause
=====

Verilator 5.046 never evaluates a continuous assignment again after the
model first settles when all of its operands are written only through a
virtual interface from a class. Gate ``_18836_`` is the one gate of the netlist whose inputs are both
such pins (``rst_n`` and ``scan_mode``, written by the tests through the
testbench's interface). In the generated model, its net ``n_so9881`` is
assigned in the settle code and nowhere else, while its two readers are
evaluated with the registers. A search of the generated model for design
nets that are assigned only in the settle code finds this net alone on the
synthesized top, and its twin ``n_so9939`` alone on the final top.

The scan run sets ``scan_mode`` and holds ``rst_n`` low before the model
settles, so the gate stays at 0 for the whole run, the core reset never
ends and ``req_ready`` stays low. Every other run keeps ``scan_mode`` at 0,
where the settled value 1 is also the right one. In the RTL the bypass mux
also reads a register, so it is evaluated with that register and passes.
The S06 reading at ``-O0`` is the same fault one step earlier, because
without optimization the copy of the ``rst_n`` port is itself such an
assignment. Whether the fault shows depends on the optimizer keeping the
gate as a net of its own. With the project's testbench, the reset block
alone passed at the default optimization, where the gate was merged into
its readers, and failed at ``-O0``.

Cut netlist
===========

The reset block was cut from the flattened synthesized netlist as
generated (three gates and three registers), with the ``req_ready``
register added and its credit tied high. A small testbench releases
``rst_n`` 0.24 ns after the sixth rising edge with ``scan_mode`` high and
checks ``req_ready`` at the third edge after the release, as the project's
testbench does. The results are given in the following table.

==================  ==================================================  =========================
Simulator           Pins written by                                     ``req_ready`` at edge 3
==================  ==================================================  =========================
Verilator 5.046     a class, through a virtual interface                low (fail)
Verilator, ``-O0``  a class, through a virtual interface                low (fail)
Verilator 5.046     the testbench module                                high (pass)
Verilator 5.046     a class, copied by an ``always`` block of the pins  low (fail)
Verilator 5.046     a class, copied by a looping process of the module  high (pass)
Icarus 13.0         the testbench module                                high (pass)
Icarus 13.0         the testbench module, copied by a looping process   high (pass)
==================  ==================================================  =========================

The failing case shows an OR with one input high at output 0:

.. code-block:: text

   4.800 rst_n=1 scan_mode=1 n_so9881=0 n_so9882=1 ready_rst_n=0 core_rst_n=0 req_ready=0
   CUT FAIL driver=class req_ready low at edge 3 after release

Icarus 13.0 cannot parse a virtual interface in a class, so the class
variant was not run under Icarus.

Fix
===

The simulator is at fault. The netlists, the cell models from Liberty, the
SRAM models and the RTL are correct, so the miss is a tool fault. The
testbench can avoid the fault without changing what it checks. Its top
module would pass ``rst_n`` and ``scan_mode`` to the design through an
``initial forever`` process that copies both and then waits for either to
change. A continuous assignment, or an ``always`` block with the two pins
in its event list, is no use, because Verilator treats it as the same kind
of logic (tried on the cut netlist, as ``always @*`` was in S06). The change was
tried on a copy of the testbench, and the results are listed in the
following table.

=============================  ==================  ==================
Model                          S09 (runs passed)   G01 with the copy
=============================  ==================  ==================
Synthesized top, scan run      0 of 4              4 of 4
Synthesized top, every run     44 of 48            48 of 48
Final top, scan run            0 of 4              4 of 4
Final top, every run           44 of 48            48 of 48
RTL, every run                 12 of 12            12 of 12
=============================  ==================  ==================

The scan run on both netlists then ends as it does on the RTL (8179
cycles, 699 accepted, 625 results, 74 discarded). On the RTL, the cycle
figures of all 12 runs equal those of S09 (workload 9377 cycles).

Applied
=======

The copy went into the testbench's top module. The sign-off command's gate
simulation on the netlists of T05 then passed every item
(``signoff run signoff/lashio_srp.toml --only gatesim``):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 226 s
         note: nothing fails under the pending row lashio_srp:gatesim:*test=scan* in signoff 1.6d: remove the row if its fault is mended

The pending row was removed. Coverage, mutants and the bench at both levels
run again with the next full sign-off runs.

Not checked
===========

Icarus cannot compile the project's testbench, so the full netlists were
simulated only under Verilator. The Verilator source was not examined, and
the fault was located from the generated C++ model.
