==================================================
K03: the grade's top and its request port paths
==================================================

The grade's top was built with ``make GRADE=1g4 top-final`` (8 threads)
on the lane of K02, with the released top's scripts at a 714 ps period.
This record keeps the attempts on its worst class, the request port.

Attempt 1, the released scripts as they are. Placement (ideal clocks,
before timing repair) missed by 143.5 ps, the request port worst:

.. code-block:: text

   3  -143.5  req_valid -> u_reg_core          (acknowledge_level, state)
   2  -126.4  req_valid -> FSM state registers
 121   -96.3  u_core_reset -> u_merge
  35   -72.0  u_list -> u_list
 217   -46.3  u_policy -> u_policy

The path ran from the west pin (x = 0) along the central channel to the
register core's access state in the hub (x = 177 to 204 um): 143 ps to
the first gate there, then eight gates of credit compare and next-state
logic. Timing repair after the tree closed every class but this one (97
endpoints left, worst -83.2 ps at ``u_reg_core.acknowledge_level``), and
then hold repair, at 4,268 endpoints, inserted 4,689 buffers and stopped
the stage (``[ERROR RSZ-0060] Max buffer count reached``), stuck at -41.1
ps on the scan input of ``u_list.stage6_word[38]``. The released top needed
832 for 3,864 endpoints; the setup repair had swapped 1,062 cells to
SLVT here against 165.

Correction (run K07). The released top's figure of 832 is the repair's
summary line after its buffer counter restarted. Its tree database holds
4,977 hold buffers, so the released repair needed about as many as the
grade's first attempt inserted.

Attempt 2 fenced the 25 cells behind ``req_valid`` (an exclusive region
at the west end of the channel). The global placer diverged on the
region:

.. code-block:: text

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Attempt 3 moved those cells to the west end of the channel after global
placement, in a script of the grade's placement hook. The two access state
registers, whose names hold brackets, were not found by the database
name that the script used and stayed in the hub, so the path ran out and
back (-215.5 ps). The script now takes each cell's database instance from
the timer.

Attempt 4 moved the cells halfway between the pin and the register core,
whose decode logic also feeds them. Placement missed by 148.3 ps, and
the path showed why: from the first gate after the channel the logic
alone took 260 ps (NOR2, OR4, OA221, OA21, OA21, NAND2, OA211), so the
placement changed little. Synthesis had folded ``req_valid`` into the
queue occupancy compare, because it does not see the port's late
arrival.

The grade patch ``grade/srp_request_stage.patch`` forms the write slot
for both values of the edge's load from registers, keeps those nets, and
lets ``req_valid`` select between them. On the synthesized netlist with
ideal clocks and no wires, the request path to ``acknowledge_level`` went
from 646.6 ps of arrival (slack +26.9 ps) to 571.2 ps (+101.5 ps). The
bench passes on the patched RTL (``--only lock,design,bench``).

Attempt 5 took the patch and the halfway move, but the move left the
placement buffers of the global placer's repair where they were, and the
signal ran back to the west pin and out again (-370.2 ps). Attempt 6
moved those buffers too and left the port's input buffer beside its pin.
Placement then missed by 113.7 ps: 56 ps for the 92 um from the pin, and
210 ps of logic from the first gate to ``acknowledge_level``, now an
OR4, AO221 and NOR2 of the next-state and acknowledge logic after the
write slot.

The acknowledge is the same for both next states of SUBMIT, so the
second grade patch ``grade/srp_reg_core.patch`` forms it from the next
state with no write taken, by the same function that gives the next
state. With both patches the synthesized netlist's worst request path
arrives at 475.7 ps (slack +196.8 ps at ``write_slot``, no wires), and
``acknowledge_level`` no longer depends on ``req_valid``. That covers the
channel's wire from the pin to the hub, so the move of attempts 3 to 6
was taken out of the flow (the script of attempt 4 stands in commit
082a06c).

Both patched modules were proved equal to the late change's RTL with
Yosys (``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5``,
``equiv_status -assert``): 97 of 97 equivalence cells in
``srp_request_stage`` and 2,353 of 2,353 in ``srp_reg_core``. The bench
passes on the grade's RTL with both patches (16 of 16 items).

The results of the run with both patches follow in K04.
