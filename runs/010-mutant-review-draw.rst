Review draw of mutants
======================

The sign-off's own draw of mutants catches all 30 and 20. A second draw,
``signoff run signoff/swa.toml --only mutants --seed 2``, at commit efe4c29, left three
survivors while still clearing the bars (29 of 30 and 18 of 20)::

    note: survivor 32 (all): rtl/swa_pointers.sv:80: bit 4 of a constant inverted in
          'frame == 8'd255', in the logic of u_pointers.wrapped
    note: survivor 103 (control): rtl/swa_reg_cdc.sv:142: the case match for
          'if (request_sync) begin' inverted, in the logic of u_reg_cdc.acknowledge
    note: survivor 109 (control): rtl/swa_reg_cdc.sv:79: u_reg_cdc.u_acknowledge_sync.stage2[1]
          inverted as the condition of 'side_state <= IDLE;', in the logic of u_reg_cdc.side_state

Which mutants a draw holds is not fixed: in one seed-2 draw mutant 27 stayed undecided and
the draw ended before 32.

Diagnosis
---------

Mutant 32 sets ``wrapped`` after frame 239 in place of 255. The fill flag rises at the first
``frame == 0`` after ``wrapped``, and ``frame`` counts up by one from 0 under the same reset,
so that is frame 256 either way and the buffers count as filled at frame 257 in both. The
mutant is equivalent at the ports. The draw's own proof stopped at its depth limit without a
verdict. A stand-in that really fills 16 frames early was written to check the new test below,
and that test fails on it with 16,385 mismatches.

Mutant 103 lets the core's access acknowledge fall one ``clk`` cycle late, in the idle state,
so the flush acknowledge can rise in the cycle in which the access acknowledge falls. Mutant
109 lets the register side go idle as soon as the flush acknowledge arrives, not after it falls
again. Both break the flush handshake of review row 13, but at the ports each only shortens or
lengthens the latency of an access, and the specification leaves that count free. No
testbench run can tell them apart from the design at the ports.

Changes
-------

- ``tb/swa_reg_cdc_checks.sv`` holds the crossing's four-phase and flush handshake rules as
  twelve assertions, bound into ``swa_reg_cdc``. Sign-off's bench may not reach inside the
  design (its design check fails a bind), and its gate-level and mutant runs simulate a
  flattened netlist that has no ``swa_reg_cdc``. So the checker runs in the four-state
  testbench runs (``make -f tools/bench.mk bench-fourstate``), which CI now runs.
- The four-state runs used to pass a run whose assertions fired, because its log still ended
  in BENCH PASS (a trial gave 9 errors and a pass). ``tools/bench.mk`` now fails a run on the
  simulator's exit code or an error line.
- ``reg_reset`` used to reset the register side while it was still releasing the previous
  access, so none of its twelve trials cut a raised request, which is the case of review row
  6. It now waits six register cycles first. The trials now hit a request not yet raised (2),
  raised but not yet synchronized (4), the core in its access state (3) and the core
  acknowledging (3).
- ``early_tick`` adds a symbol whose frame 0 falls at frame 256, the last frame before the
  buffers count as filled, and checks that its whole window stays silent.

Each assertion was seen to fire on a copy of the crossing with one fault planted, in
``reg_reset``:

===============================================  =======================================
bad input                                        assertion that fired
===============================================  =======================================
mutant 103                                       ``flush_answer_acknowledge_low``
mutant 109                                       ``idle_after_flush``, ``request_after_flush``
flush request not raised by reset                ``flush_raised_from_reset``
flush request kept after the acknowledge         ``flush_dropped_when_seen``
request taken during the flush wait              ``request_after_flush``, ``request_from_idle``
``reg_ack`` pulsed during the flush              ``reg_ack_after_flush``
request dropped before the acknowledge           ``request_dropped_on_acknowledge``
release ended without the acknowledge low        ``request_from_idle``
flush acknowledge from the raw flush request     ``flush_answer_requested``
flush acknowledge ignoring a pending access      ``flush_answer_no_access``
acknowledge raised a cycle early                 ``acknowledge_after_access``
acknowledge dropped while the request is up      ``acknowledge_falls_after_request``
===============================================  =======================================

Results
-------

=====================================  ==================  ==================
figure                                 before              after
=====================================  ==================  ==================
seed-2 draw, all                       29 of 30            29 of 30
seed-2 draw, control                   18 of 20            18 of 20
survivors caught by an own check       none                103, 109
default draw                           30 of 30, 20 of 20  30 of 30, 20 of 20
``early_tick`` cycles                  21,621              23,889
bench, 12 runs, run time in Verilator  not kept            9.0 s
=====================================  ==================  ==================

Still open: 103 and 109 survive the sign-off's draw, because its mutant runs carry no bound
checker; 32 is equivalent by the reasoning above, not by a proof.
