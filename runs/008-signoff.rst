Whole sign-off of the routed block
==================================

The routed layout of run 007 went through the whole sign-off, ``signoff run signoff/swa.toml
-j 12``, in both modes (``func`` and ``shift``) at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V
-40 C. The block is flat, so this run also answers flat timing: there is no lower level whose
paths it could leave out.

First run: one check failed
---------------------------

The first whole run (commit 180b590, 35 minutes) passed 28 checks and failed ``sdc``. Its
``record`` check stopped with an error because ``runs/signoff.csv`` did not exist yet. The sdc
check found that ``scan_in`` and ``scan_out`` had budgets in the configuration for ``shift``
only, while the constraint source also gives them input and output delays in ``func``.

The functional budgets were added to both configurations (commit 71d2962). ``scan_in`` feeds
only the scan inputs of the chain heads, which ``scan_en`` = 0 holds off in ``func``, and
``scan_out`` is driven by the functional register at the end of each chain. They take the
budgets of the core interface on ``clk``: 5.0 ns in and 5.7 ns out. Nothing in the layout
changed.

A second whole run was started with ``--record`` at that commit. It was cut off with the
machine it ran on, and its verdict was not seen.

Third run: SIGNOFF PASS
-----------------------

The layout was rebuilt from the committed files on a new machine (``make layout-final``,
commit 8083f51) and gave the same database as run 007: the same cell area, wire length and
slack to the last digit. The whole run with ``--record`` took 26 minutes and ended

::

    PASS  slack        45 of 45 items passed, 188 s
    PASS  ir           2 of 2 items passed, 487 s
    PASS  lvs          10 of 10 items passed, 891 s
    PASS  drc          3 of 3 items passed, 1558 s
            note: density was not checked
    SIGNOFF PASS swa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures. The worst item of each timing check:

=================  ==========  ==========  ==========  ==========  ==========  ==========
check              func ss     func tt     func ff     shift ss    shift tt    shift ff
=================  ==========  ==========  ==========  ==========  ==========  ==========
setup (ns)         +2.328      +4.341      +4.834      +17.530     +18.283     +18.544
hold (ns)          +0.389      +0.180      +0.092      +0.384      +0.179      +0.091
recovery (ns)      +4.839      +8.212      +9.576      +32.764     +36.072     +37.423
removal (ns)       +0.467      +0.226      +0.133
output setup (ns)  +3.666      +5.033      +5.565      +26.782     +28.150     +28.684
output hold (ns)   +1.017      +0.503      +0.303      +0.828      +0.421      +0.263
=================  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at ss runs inside the timing loop (``u_timing_loop.stage1_phase[0]`` to
``stage2_phase_partial[22]``). The worst hold at ff is ``te_line[1]`` into
``u_timing_loop.transfer_line[1]``, in both modes. From the sign-off's slow-corner path table,
the paths that the plan lists as binding have

=========================================================  ==============
path group (func, ss 1.60 V 100 C)                         worst setup
=========================================================  ==============
read capture, macro ``dout1`` to ``read_word`` (estimate)  +3.820 ns
multiplier stages, into the interpolator's stage 8         +2.529 ns
sum stage, stage 8 to ``u_framer.out_data``                +2.735 ns
line buffer inputs, ``u_pointers`` to macro pins           +6.508 ns
=========================================================  ==============

Other figures of the run:

========================================  ==============================================
figure                                    value
========================================  ==============================================
static IR drop, VDD and VSS               0.36% (6.48 mV) at ``u_line_buffer_6`` and ``_4``
power, workload at tt 1.80 V 25 C         119.8 mW (estimate: SRAM power from its view)
clock port skew, clk at ss                0.251 ns (limit 0.5), 176 port registers
clock port skew, reg_clk at ss            0.009 ns (limit 0.6), 69 port registers
worst clock slew at tt                    125 ps (limit 150)
slew, capacitance, fanout                 0 pins over in either mode at any corner
routing, antenna, DRC, LVS                0 faults; 415,774 instances and 29,716 nets compared
coverage                                  100% of lines, 99.5% of branches
mutants                                   30 of 30 and 20 of 20 caught
cell area, wire length                    292,735 um2, 2.086 m
========================================  ==============================================

What the run did not check
--------------------------

The run's own notes say what it left out. DRC density was not checked, and the SRAM macros are
black boxes in DRC and LVS. Every path that touches a macro rests on its typical-only view
with the derate of the plan and is an estimate, as are the power and IR figures, which take
the macros' power from their view. The shift mode's crossings were not searched, and the
``rst_n`` entry of the crossing list is taken as listed. Power leaves out glitches. IR drop
was computed with ideal supplies on the block's met5 pins, which is how the chip's grid will
feed it. The mutant check set one mutant aside by rule (number 28 of this draw).
