Release 3.0: release 2.1's paths at 10 ns, and the first 10 ns layouts
=======================================================================

Before any change for the 100 MHz grade, release 2.1's routed layout was timed with the
constraint source at 10.00 ns. The layout was rebuilt from commit 11670ec by ``make signoff``
in a clean checkout (final DEF sha256 5b0f47ac8c33..., the same as runs/024), and its
parasitics are the sign-off's own extraction at ss with maximum RC. The session is
``scripts/path_classes.tcl`` with ``CORE_PERIOD=10.0``, ``SIGNOFF_MODE=func``, OCV and
uncertainty as the source sets them, and ``scripts/path_classes.py`` sorts the worst path of
every endpoint into the plan's path classes. The source was commit c9820d9's, the first with
the grade variable. Timing that touches the SRAMs rests on their typical-only view.

Classes at 10 ns
----------------

.. list-table:: Release 2.1's routed layout at 10.00 ns, ss, func (8,834 endpoints)
   :header-rows: 1
   :widths: 34 10 10 46

   * - Class
     - Failing
     - Worst
     - Worst path
   * - timing loop
     - 44
     - -0.634 ns
     - ``stage1_phase[1]`` to ``stage2_phase_partial[23]``
   * - multiply stage 2 (cycle 8)
     - 59
     - -0.347 ns
     - ``g_control[8]`` to ``g_lane[1].g_stage8[0].g_bit[5]``
   * - sum stage (cycle 9)
     - 30
     - -0.253 ns
     - ``g_lane[3].g_stage8[2].g_bit[8]`` to ``u_framer.out_data[62]``
   * - register crossing, core side
     - 0
     - +0.053 ns
     - ``access_address[4]`` to ``u_regs.read_data[14]``
   * - input ports
     - 0
     - +0.617 ns
     - ``te_line[1]`` to ``transfer_line[1]``
   * - deframer
     - 0
     - +0.812 ns
     - ``slot[1]`` to ``tag_error_count[15]``
   * - pointers
     - 0
     - +1.141 ns
     - ``write_lo_address[2]`` to ``read_a_address[8]``
   * - output ports
     - 0
     - +1.806 ns
     - ``out_line[0]``
   * - read capture (half cycle)
     - 0
     - +1.966 ns
     - ``u_line_buffer_7`` macro ``dout1[26]`` to ``read_word[26]``
   * - fetch, with the captured word wire
     - 0
     - +2.025 ns
     - ``serve[6]`` to ``window[122]``
   * - SRAM inputs
     - 0
     - +3.578 ns
     - ``write_hi_address[7]`` to ``u_line_buffer_5`` ``addr0[7]``
   * - multiply stage 1 (cycle 7)
     - 0
     - +3.650 ns
     - ``window_phase[0]`` to ``g_correction[2]``
   * - clock gate enables
     - 0
     - +3.841 ns
     - ``update_line[0]`` to the loop's line 6 gate
   * - reset recovery
     - 0
     - +5.878 ns
     - ``u_core_reset.stage2`` to ``u_deframer.map[6]``

Worst paths, from the same session::

    u_timing_loop.stage1_phase[1] -> stage2_phase_partial[23]       slack -0.634
      three fa_2 carries (0.74 to 0.80 ns each), twenty nand/o21ai/inv carry gates, two fa_2,
      data 8.675 ns; launch clock 3.311 ns, capture 2.909 ns
    u_interp.g_control[8] -> g_lane[1].g_stage8[0].g_bit[5]        slack -0.347
      sdfxtp_1 then eleven buffers and inverters on 68 loads (2.56 ns), xnor2, five fa_1
      sums (0.92 to 1.29 ns each)
    u_interp.g_lane[3].g_stage8[2].g_bit[8] -> u_framer.out_data[62] slack -0.253
      two fa_1 sums (2.33 ns), carry-propagate add 4.8 ns, saturate and zero gate, setup of
      sdfrtp_1 0.660 ns

Each failing class was built slow by synthesis at 12.58 ns, where these paths had about
1.9 ns to spare (runs/024).

The first 10 ns layouts
-----------------------

Each of these is a full layout of commit 892a082's RTL (release 2.2's function, before the
per-bank write data) synthesized at 10.00 ns, judged by ``signoff run --only slack,power`` at
both grades in a folder of its own. Placed timing is the flow's own report at ss with ideal
clocks, scan flops, clock gates, OCV and uncertainty.

.. list-table:: Trials at 10.00 ns (slack at ss and ff; power at tt in the workload)
   :header-rows: 1
   :widths: 30 12 12 12 12 12 10

   * - Trial
     - Placed setup
     - Setup 10 ns
     - Hold
     - Power 100 MHz
     - Power 79.488 MHz
     - Verdict
   * - synthesis at 10 ns, density 0.50
     - +0.267 ns
     - +0.746 ns
     - +0.107 ns
     - 107.01 mW
     - not run
     - power over 107
   * - the same, placement's buffers not kept (``GPL_KEEP_OVERFLOW`` 0)
     -
     - -0.526 ns
     - +0.110 ns
     - 108.74 mW
     - not run
     - dropped
   * - synthesis at 10 ns, density 0.70
     -
     - +0.655 ns
     - +0.125 ns
     - 105.27 mW
     - 93.66 mW
     - adopted

At density 0.50 the power by group at 100 MHz (``power/instances.tsv``) showed 18.7 mW in
10,553 buffers that timing-driven placement had inserted for slew, load and fan-out, half the
logic's power. By the net that each buffer tree repeats, the largest were the interpolator's
control registers (2.77 mW, 836 buffers), its window registers (2.43 mW, 640) and the SRAM
write data registers (4.55 mW, 856), which fed all eight macros on one bus. Dropping
placement's buffers only moved the repair to the next stage, added 0.5 ns of setup miss at
the read capture and cost more power, so that trial was dropped. Packing the logic at 0.70
shortened its wires and the clock tree (clock power 8.60 to 7.87 mW, combinational 30.02 to
29.07 mW) and routed with no violation. The write data buses led to the per-bank registers
of the plan (commit 5bbf6ec), which these trials do not have yet.

Shift hold of the crossing
--------------------------

Release 2.1's shift hold of +0.038 ns at ff (release 2.0: +0.101 ns) is the path from
``u_reg_cdc.flush_acknowledge`` (clock arrival 1.007 ns) into
``u_acknowledge_sync.stage1[1]`` (1.222 ns, behind ``u_reg_clock_mux``), joined by a bare
wire (0.198 ns). Func has a hold false path there, so the flow never repaired it. Commit
4cecfd7 gives these paths, and ``read_data`` into ``reg_rdata``, a minimum data delay in the
flow.

Not run
-------

The trials were not given the whole sign-off: no DRC, LVS, IR drop, antenna or record check
ran on them, and the 79.488 MHz power of the first trial was not measured.
