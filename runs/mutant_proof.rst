..
   ============================================================================
   mutant_proof.rst : proof runs of the write queue gate mutant
   ============================================================================

=====================================
Write queue gate mutant, proof runs
=====================================

1 Cause
=======

The top's sign-off mutation check caught 29 of 30 mutants in its last whole
run. The survivor, number 13, is listed in ``mutants.csv`` as below.

.. code-block:: text

   13,all,survived,,rtl/common/ofb_clock_gate.sv:12: g_slice[0].u_slice.u_frame_buffer.g_bank[0].u_check.clk
   inverted at pin CLK of g_slice[5].u_slice.u_frame_buffer.g_entry[0].u_even_gate.u_cell

In ``mutated.v`` the pin is driven by ``core_clk ^ on[13]``, so the mutant
clocks the even half of write queue entry 0 of slice 5 with the inverted core
clock. The check's own proof of it (``proof13.log``) ran on a model with the
latches cut and ended with "The network is combinational", so it decided
nothing.

A legal input that shows the mutant was looked for by reasoning and by a
scratch simulation. The mutant loads the entry at the falling edge, with the
same word that the design loads at the next rising edge. The two differ only
if the head row is written from that entry at that rising edge. With the
room rule broken, the scratch simulation (two copies of the frame buffer,
not kept) offered blocks 7 and 8 while
``room`` was low, with reads holding bank 0, and showed the difference at
the ninth block. The line it printed is given below.

.. code-block:: text

   cycle 11: bank 0 row 0 written, ref 0000000000000000, mutant 0000000000000008, stored 8 written 0 room 0

No input that keeps the room rule was found, so the proof was run.

2 Proof
=======

The proof and its assumptions are described in the README of
``tests/formal``. All runs used the files of this commit and the RTL at
``4696a32``, which is unchanged since ``62740ff``.

The command ``make formal-mutant`` built a model of 5,107 inputs, 6,790
latches and 60,418 AND nodes, with 25 assertions and 7 assumptions. Its
verdict lines are given below.

.. code-block:: text

   FORMAL time: 98 s
   No output asserted in 4 frames. Resource limit reached (conf limit 0). Time =    38.62 sec
   Networks are equivalent.  Time =    58.61 sec
   FORMAL result: proved

The step was proved at frame 1, so the assertions are inductive over one
step. A longer base case of 8 frames on the same model also found no failing
step (299 s). The whole target took 2 min 3 s.

3 Input rules on the slice
==========================

The input rules that the proof assumes were proved on the whole slice with
``make formal-slice-inputs`` (SBY, smtbmc with Z3, k-induction at the default
depth of 20). It passed in 173 s with these summary lines.

.. code-block:: text

   engine_0 (smtbmc z3) returned pass for basecase
   engine_0 (smtbmc z3) returned pass for induction
   successful proof by k-induction.
   DONE (PASS, rc=0)

With ``FORMAL_SLICE_TASK=skip_stage`` the rule for ``block_valid`` is
replaced by a wrong one that skips the ingress stage. That run failed in
6 s, as below.

.. code-block:: text

   failed assertion slice_inputs._witness_.check_assert_slice_inputs_sv_92_399 at slice_inputs.sv:92.17-92.87 step 2
   DONE (FAIL, rc=2)

4 Failing runs
==============

``make formal-mutant`` was run on two bad inputs, and both failed, as listed
below.

.. list-table::
   :header-rows: 1

   * - Command
     - Base case
     - Induction step
     - Exit
   * - ``make formal-mutant FORMAL_ROOM_RULE=0``
     - no failing step in 4 frames
     - UNDECIDED
     - 2, "induction step not proved"
   * - ``make formal-mutant FORMAL_HALF=odd``
     - failing step at frame 1
     - UNDECIDED
     - 2, "base case failed"

Without the room rule the base case of 4 frames is too short to reach a
fifth row, and the failure is the undecided step.

``make formal-mutant-trace`` ran ``mutant.sby`` (BMC, no strengthening) on
the odd gate of entry 0 mutated, with the room rule kept. It returned a
counterexample in 146 s, with these summary lines.

.. code-block:: text

   failed assertion mutant_check._witness_.check_5934 at mutant_check.sv:185.7-186.81 step 13
   failed assertion mutant_check._witness_.check_5949 at mutant_check.sv:191.7-192.85 step 13
   DONE (FAIL, rc=2)

These are the write data of the odd data macro and of the check macro. The
odd half of an entry is loaded with zeros by its even block, and a half-row
write at the edge that loads the odd block writes those zeros. The
mutant writes the odd block instead. The trace also shows that the
assumptions of the proof leave runs that pass reset and write the SRAMs, so
the proof is not vacuous. Whether the bench catches that mutant was not run.

5 Runs that decided nothing
===========================

The engines listed below were tried first on the same check and stopped
without a verdict.

.. list-table::
   :header-rows: 1

   * - Engine
     - Outcome
   * - SBY, smtbmc with Z3, BMC without the room rule
     - step 5 reached after 21 min, stopped at the 25 min limit
   * - SBY, ABC ``pdr``, without strengthening
     - undecided after 25 min, stopped at the limit
   * - SBY, ABC ``pdr``, with strengthening
     - frame 9 after 3 min, stopped
   * - SBY, ABC ``pdr``, with the start state set to zeros
     - stopped after 22 min without a verdict
   * - ABC ``scorr`` then ``pdr``, with the start state set to zeros
     - frame 3 with about 76,000 clauses after 20 min, stopped at the limit
   * - SBY, ABC ``bmc3`` without the room rule, depth 40
     - step 19 reached after 25 min, stopped at the limit

The first strengthened runs also failed at the first steps, on the start
state: a first rising edge without an earlier falling edge, and a write at
the reset edge from the undefined state before reset. The model now starts
with the clock high and compares the SRAM pins only after the first rising
edge. Section 4 of the README lists that edge as left out.

6 Odd half of entry 0
=====================

The trace of section 4 shows that the odd gate of entry 0, clocked with the
inverted clock, writes the odd block into a half row where the design writes
zeros. The testbench README (section 5) reports that a scratch copy of the
RTL with that mutant in every slice passed all twelve bench runs. Whether a legal read takes that odd half before the row
is written whole was settled first, by reasoning from the frame buffer's
rules. The half-row write commits the even block only, so the odd block is
not readable. A read of the even block alone returns the odd half as well,
but it would need a read of the same bank at every edge since the half-row
write, the last of them ending just before the even block, and the two
blocks before it lie in the other bank. No legal read was found, so no
scratch simulation was run and the proof was written.

The proof is described in section 6 of the README of ``tests/formal``. It
watches one free SRAM row with ghost registers for a dirty odd half and for a
tainted read port, and it adds a read rule (a request reads 1 or 2 committed
blocks) to the assumptions of section 3. All runs used the RTL at
``9404f06``, in which the frame buffer is unchanged since ``fee81b3``.

The command ``make formal-mutant-odd`` built a model of 5,404 inputs, 6,814
latches and 62,293 AND nodes, with 31 assertions and 8 assumptions. Its
verdict lines are given below.

.. code-block:: text

   FORMAL time: 103 s
   No output asserted in 4 frames. Resource limit reached (conf limit 0). Time =    62.24 sec
   Networks are equivalent.  Time =   102.08 sec
   FORMAL result: proved

The step was proved at frame 1, so the assertions are inductive over one
step. The whole target took 2 min 4 s, with the base case and the step on
one core each, on a machine shared with other runs. The runs that must fail
are listed below.

.. list-table::
   :header-rows: 1

   * - Command
     - Outcome
     - Time
   * - ``make formal-mutant-odd FORMAL_READ_RULE=0``
     - no failing step in 4 frames, step UNDECIDED, exit 2, "induction step
       not proved"
     - 2 min 3 s
   * - ``make formal-mutant-odd FORMAL_ROOM_RULE=0``
     - no failing step in 4 frames, step UNDECIDED, exit 2, "induction step
       not proved"
     - 1 min 31 s
   * - ``make formal-mutant-odd-trace``
     - counterexample at step 24, ``rd_data`` differs, target passes
     - 6 min 32 s
   * - ``make formal-mutant-odd-window``
     - witness at step 34, a legal read of the dirty row, target passes
     - 1 min 2 s

The trace of ``make formal-mutant-odd-trace`` starts with every register at
zero and lets a request read one block past ``st_committed``. Its summary
lines and the rising edges that matter are given below.

.. code-block:: text

   failed assertion mutant_odd_check._witness_.check_6049 at mutant_odd_check.sv:261.5-261.48 step 24
   DONE (FAIL, rc=2)

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - reset
   * - 6
     - block 0 loaded into entry 0, odd half zero
   * - 7
     - block 1 arrives and row 0 of bank 0 is written as a half row, zeros in
       the design and block 1 in the mutant, and a request for block 0 is
       taken while ``st_committed`` is 0
   * - 8
     - the read of row 0 holds off the whole-row write while the row is dirty
   * - 9
     - row 0 written whole, and the capture stage takes the odd half
   * - 11
     - ``rd_data[255:128]`` differs

The witness of ``make formal-mutant-odd-window`` has the legal rules and the
same zero start. Blocks 0 to 9 arrive one per cycle, and blocks 8 and 9 make
row 2 of bank 0 dirty with a half-row write at edge 15. Reads of two blocks
from odd addresses (3 and 4, 5 and 6, 7 and 8) use both banks at edges 16 to
18, so the whole-row write waits, and the last of them reads block 8 from the
dirty row. This is the case that the proof rests on, and the run shows that
the assumptions allow it.

The runs listed below were made while the two BMC targets were set up. Four
of them decided nothing, and one found a different counterexample.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
   * - BMC from a free start with ``block_valid`` low, every step checked
     - step 16 reached after 18 min, stopped
   * - the same from a zero start
     - step 18 reached after 9 min, stopped
   * - BMC from a free start, every step checked
     - counterexample at step 12 in 5 min 41 s, through a row written with
       different odd halves at the first rising edge from the state before
       reset and read right after reset
   * - window witness with the pins and outputs also compared, from step 34
     - no verdict after 30 min, stopped
   * - ABC ``&bmc -s`` on the model of the failing case
     - stopped on an internal assertion of ABC while it built the clauses

The third run shows the first rising edge being followed as a dirty row. The
steps slow down once the copies can differ, most likely because the solver
then has to show that the two read pipelines agree. A zero start shares the
logic of the copies up to that point, and skipping the steps before the
first that can fail leaves only satisfiable checks.

7 Open
======

* The sign-off mutation check still lists mutant 13 as a survivor, because
  it does not read this proof.
* The rising edge of the power-on reset and a high ``scan_en`` are outside
  the proof of section 2. The odd-half proof covers that edge, but not a high
  ``scan_en``.
* No counterexample trace of the survivor without the room rule was reached
  by BMC within 25 minutes. Only the scratch simulation shows that case.
* The odd-half proof assumes the read rule, which rests on the sequencer's
  credit check and was not proved on the top.
* The bench README and the top README still list the odd-half mutant as not
  proved.
