// Cycle model of the aligner at its ports, used as the testbench scoreboard

// Words of each line's buffer, as in the design: 512, or 256 in the short-reach derivative
`ifndef SWA_DEPTH
`define SWA_DEPTH 512
`endif

package swa_reference_pkg;

  localparam int DEPTH = `SWA_DEPTH;
  localparam int TAPS = 5;
  localparam int REFERENCE_TAP = (TAPS - 1) / 2;
  localparam int LINES = 8;
  localparam int PHASES = 32;
  localparam int FRAME_CYCLES = 9;
  localparam int SYMBOL_FRAMES = 2208;
  localparam int WINDOW_START = 160;
  localparam int FILL_FRAMES = DEPTH / 2 + 1;
  localparam int PIPELINE_CYCLES = 10;
  localparam int UPDATE_CYCLES = 12;
  localparam int OFFSET_MIN = 128;
  localparam int OFFSET_MAX = 64 * DEPTH - 97;
  localparam int HISTORY = 4096;
  localparam int RING = 16;

  localparam logic [31:0] ID_VALUE = DEPTH == 512 ? 32'h5357_4102 : 32'h5357_5302;

  localparam int STATE_SEARCH = 0;
  localparam int STATE_LEARN = 1;
  localparam int STATE_LOCKED = 2;

  typedef struct {
    bit        valid;
    bit [2:0]  line;
    bit        sym_start;
    bit [63:0] data;
  } beat_t;

  function automatic int sat(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return int'(top);
    if (value < -top - 1) return int'(-top - 1);
    return int'(value);
  endfunction

  // xorshift32, so that stimulus does not depend on the simulator's generator
  function automatic bit [31:0] next_random(ref bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  class swa_reference;

    int coef [PHASES][TAPS];
    string problem;

    // register bank
    bit loop_enable;
    bit loop_clear;
    int kp_shift;
    int ki_shift;
    int base [LINES];
    bit [7:0] loop_hold;

    // loop
    int offset [LINES];
    int phase [LINES];
    int integ [LINES];
    bit last_refused [LINES];
    bit pending [LINES];
    int pending_error [LINES];
    int mean;
    int mean_count;

    // flags and counters
    bit [7:0] tag_flag;
    bit [7:0] overrun_flag;
    bit empty_flag;
    bit tick_dropped;
    int tag_errors;

    // reset and framing
    bit in_reset;
    longint first_cycle;
    int state;
    bit previous_valid;
    int learn_slot;
    bit [2:0] learn_map [8];
    bit [7:0] learn_seen;
    bit [2:0] map [8];
    int slot;
    int frame;

    // symbols
    bit framed;
    bit running;
    bit frame0_pending;
    bit active;
    int symbol_frame;
    int frame0_index;
    int symbol_offset [LINES];
    longint update_end;
    int ticks_accepted;

    // samples per line, indexed by sample number modulo HISTORY
    int samples [LINES][HISTORY];
    int newest [LINES];

    // expected outputs, by port cycle
    beat_t ring [RING];
    longint ring_cycle [RING];

    function new();
      problem = "";
      ticks_accepted = 0;
      for (int p = 0; p < PHASES; p++)
        for (int k = 0; k < TAPS; k++) coef[p][k] = 0;
      for (int line = 0; line < LINES; line++)
        for (int i = 0; i < HISTORY; i++) samples[line][i] = 0;
      for (int s = 0; s < 8; s++) learn_map[s] = 0;
      for (int i = 0; i < RING; i++) ring[i] = '{0, 0, 0, 0};
      core_reset();
    endfunction

    // Coefficients from the Lagrange weights, in exact integers
    function void compute_coefficients(output int table_out [PHASES][TAPS]);
      for (int p = 0; p < PHASES; p++) begin
        int row [TAPS];
        int total;
        int largest;
        for (int k = 0; k < TAPS; k++) begin
          longint numerator;
          longint denominator;
          longint magnitude;
          longint divisor;
          numerator = 1024;
          denominator = 1;
          for (int j = 0; j < TAPS; j++) begin
            if (j != k) begin
              numerator *= -p - 32 * (REFERENCE_TAP - j);
              denominator *= 32 * (j - k);
            end
          end
          magnitude = numerator < 0 ? -numerator : numerator;
          divisor = denominator < 0 ? -denominator : denominator;
          row[k] = int'((2 * magnitude + divisor) / (2 * divisor));
          if ((numerator < 0) != (denominator < 0)) row[k] = -row[k];
        end
        total = 0;
        largest = 0;
        for (int k = 0; k < TAPS; k++) begin
          total += row[k];
          if ((row[k] < 0 ? -row[k] : row[k]) > (row[largest] < 0 ? -row[largest] : row[largest]))
            largest = k;
        end
        row[largest] += 1024 - total;
        for (int k = 0; k < TAPS; k++) table_out[p][k] = row[k];
      end
    endfunction

    // Loads the coefficient file and holds it to the formula
    function bit load_coefficients(string path);
      int fd;
      int computed [PHASES][TAPS];
      fd = $fopen(path, "r");
      if (fd == 0) begin
        problem = $sformatf("cannot open %s", path);
        return 0;
      end
      for (int p = 0; p < PHASES; p++) begin
        for (int k = 0; k < TAPS; k++) begin
          bit [11:0] value;
          if ($fscanf(fd, "%h", value) != 1) begin
            problem = $sformatf("%s: phase %0d tap %0d unreadable", path, p, k);
            $fclose(fd);
            return 0;
          end
          coef[p][k] = int'(signed'(value));
        end
      end
      $fclose(fd);
      compute_coefficients(computed);
      for (int p = 0; p < PHASES; p++)
        for (int k = 0; k < TAPS; k++)
          if (coef[p][k] != computed[p][k]) begin
            problem = $sformatf("%s: c[%0d][%0d] is %0d, the formula gives %0d",
                                path, p, k, coef[p][k], computed[p][k]);
            return 0;
          end
      return 1;
    endfunction

    function void core_reset();
      loop_enable = 0;
      loop_clear = 0;
      kp_shift = 4;
      ki_shift = 10;
      loop_hold = 0;
      for (int line = 0; line < LINES; line++) begin
        base[line] = 128;
        offset[line] = 128;
        phase[line] = 0;
        integ[line] = 0;
        last_refused[line] = 0;
        pending[line] = 0;
        pending_error[line] = 0;
        symbol_offset[line] = 128;
        newest[line] = -1;
      end
      mean = 0;
      mean_count = 0;
      tag_flag = 0;
      overrun_flag = 0;
      empty_flag = 0;
      tick_dropped = 0;
      tag_errors = 0;
      in_reset = 1;
      first_cycle = 0;
      state = STATE_SEARCH;
      previous_valid = 0;
      learn_slot = 0;
      learn_seen = 0;
      for (int s = 0; s < 8; s++) map[s] = 0;
      slot = 0;
      frame = 0;
      framed = 0;
      running = 0;
      frame0_pending = 0;
      active = 0;
      symbol_frame = 0;
      frame0_index = 0;
      update_end = -1;
      for (int i = 0; i < RING; i++) ring_cycle[i] = -1;
    endfunction

    function void release_reset(longint first);
      in_reset = 0;
      first_cycle = first;
    endfunction

    function bit locked();
      return state == STATE_LOCKED;
    endfunction

    function bit filled();
      return state == STATE_LOCKED && frame >= FILL_FRAMES;
    endfunction

    function bit taking(longint cycle);
      return !in_reset && cycle >= first_cycle;
    endfunction

    // te_ready rises one cycle after the first cycle that the core takes.
    function bit te_ready(longint cycle);
      if (!taking(cycle) || cycle == first_cycle) return 0;
      if (cycle <= update_end) return 0;
      return 1;
    endfunction

    function beat_t expected(longint cycle);
      beat_t idle;
      idle.valid = 0;
      idle.line = 0;
      idle.sym_start = 0;
      idle.data = 0;
      if (ring_cycle[cycle % RING] == cycle) return ring[cycle % RING];
      return idle;
    endfunction

    function int sample(int line, int index);
      if (index < 0 || index > newest[line] || index <= newest[line] - HISTORY) begin
        if (problem == "")
          problem = $sformatf("model read sample %0d of line %0d outside its history", index, line);
        return 0;
      end
      return samples[line][index % HISTORY];
    endfunction

    function bit [63:0] interpolate(int line, int frame_index, int delay);
      bit [63:0] result;
      int whole;
      int fraction;
      whole = delay >>> 5;
      fraction = delay & 31;
      for (int i = 0; i < 4; i++) begin
        longint total;
        int n;
        n = 4 * frame_index + i;
        total = 0;
        for (int k = 0; k < TAPS; k++)
          total += longint'(coef[fraction][k]) * sample(line, n - whole + REFERENCE_TAP - k);
        result[16*i +: 16] = 16'(sat((total + 512) >>> 10, 16));
      end
      return result;
    endfunction

    function void count_tag_error();
      if (tag_errors < 16'hFFFF) tag_errors++;
    endfunction

    // One line's step of the next update with the given hold bit. It changes nothing, so
    // the testbench can also ask for the outcome under the other value of the bit.
    function void line_update(int line, bit hold, output int offset_new, output int integ_new,
                              output int phase_new, output bit refused, output bit refused_new);
      int candidate;
      bit applied;
      applied = pending[line] && loop_enable && !hold;
      integ_new = integ[line];
      phase_new = phase[line];
      // after a refusal the error alone, at unit gain
      if (applied && last_refused[line]) begin
        integ_new = 0;
        phase_new = sat(longint'(phase[line]) + pending_error[line] * 256, 24);
      end else if (applied) begin
        integ_new = sat(longint'(integ[line]) + ((pending_error[line] * 256) >>> ki_shift), 24);
        phase_new = sat(longint'(phase[line]) + ((pending_error[line] * 256) >>> kp_shift) + integ_new, 24);
      end
      if (loop_clear) begin
        integ_new = 0;
        phase_new = 0;
      end
      candidate = base[line] + (phase_new >>> 8);
      refused = candidate < OFFSET_MIN || candidate > OFFSET_MAX;
      offset_new = candidate;
      // A refused candidate empties the integrator of a line whose error was applied
      if (refused) begin
        offset_new = offset[line];
        integ_new = applied ? 0 : integ[line];
        phase_new = phase[line];
      end
      // An update that applies no error keeps the refusal, so the next error still takes the
      // step of unit gain
      refused_new = refused || (!applied && last_refused[line]);
    endfunction

    function void update();
      int total;
      int count;
      total = 0;
      count = 0;
      for (int line = 0; line < LINES; line++) begin
        bit refused;
        line_update(line, loop_hold[line], offset[line], integ[line], phase[line], refused, last_refused[line]);
        if (refused) overrun_flag[line] = 1;
        if (pending[line]) begin
          total += pending_error[line];
          count++;
        end
        pending[line] = 0;
      end
      mean = count == 0 ? 0 : total / count;
      mean_count = count;
    endfunction

    // One port cycle. te_taken is a transfer seen at the port in this cycle.
    function void step(longint cycle, bit in_valid, bit [2:0] in_line, bit [63:0] in_data,
                       bit sym_tick, bit te_taken, bit [2:0] te_line, bit [15:0] te_error);
      bit was_locked;
      beat_t beat;

      if (!taking(cycle)) begin
        previous_valid = 0;
        return;
      end
      was_locked = state == STATE_LOCKED;

      case (state)
        STATE_SEARCH: begin
          if (in_valid && !previous_valid) begin
            state = STATE_LEARN;
            learn_map[0] = in_line;
            learn_seen = 8'b1 << in_line;
            learn_slot = 1;
          end
        end
        STATE_LEARN: begin
          if (learn_slot < 8) begin
            if (in_valid && !learn_seen[in_line]) begin
              learn_map[learn_slot] = in_line;
              learn_seen[in_line] = 1;
              learn_slot++;
            end else begin
              state = STATE_SEARCH;
            end
          end else if (!in_valid) begin
            state = STATE_LOCKED;
            for (int s = 0; s < 8; s++) map[s] = learn_map[s];
            slot = 0;
            frame = 0;
          end else begin
            state = STATE_SEARCH;
          end
        end
        default: begin
          if (slot == 0) begin
            if (frame0_pending) begin
              frame0_pending = 0;
              running = 1;
              symbol_frame = 0;
              frame0_index = frame;
              active = frame >= FILL_FRAMES;
              for (int line = 0; line < LINES; line++) symbol_offset[line] = offset[line];
            end else if (running) begin
              symbol_frame++;
              if (symbol_frame == SYMBOL_FRAMES) begin
                symbol_frame = 0;
                frame0_index = frame;
                active = frame >= FILL_FRAMES;
              end
            end
          end
          if (slot < 8) begin
            int line;
            bit [63:0] data;
            line = map[slot];
            data = in_data;
            if (!in_valid || in_line != map[slot]) begin
              data = 0;
              tag_flag[line] = 1;
              count_tag_error();
            end
            for (int i = 0; i < 4; i++)
              samples[line][(4 * frame + i) % HISTORY] = int'(signed'(data[16*i +: 16]));
            newest[line] = 4 * frame + 3;
            beat.valid = 0;
            beat.line = 0;
            beat.sym_start = 0;
            beat.data = 0;
            if (running && active && symbol_frame >= WINDOW_START) begin
              beat.valid = 1;
              beat.line = 3'(line);
              beat.sym_start = symbol_frame == WINDOW_START;
              beat.data = interpolate(line, frame, symbol_offset[line]);
            end
            ring[(cycle + PIPELINE_CYCLES) % RING] = beat;
            ring_cycle[(cycle + PIPELINE_CYCLES) % RING] = cycle + PIPELINE_CYCLES;
          end else if (in_valid) begin
            empty_flag = 1;
            count_tag_error();
          end
          if (slot == 8) frame++;
          slot = (slot + 1) % FRAME_CYCLES;
        end
      endcase
      previous_valid = in_valid;

      if (te_taken) begin
        pending[te_line] = 1;
        pending_error[te_line] = int'(signed'(te_error));
      end

      // update_end falls back to -1 with a core reset, so a tick after one is never dropped
      if (sym_tick && cycle <= update_end) tick_dropped = 1;

      if (sym_tick && was_locked && cycle > update_end) begin
        framed = 1;
        frame0_pending = 1;
        update_end = cycle + UPDATE_CYCLES;
        ticks_accepted++;
        update();
      end
    endfunction

    function bit [31:0] read(bit [15:0] address);
      bit [31:0] value;
      int line;
      line = address[2:0];
      value = 0;
      if (address == 16'h0000) value = ID_VALUE;
      else if (address == 16'h0001) value = {30'b0, loop_clear, loop_enable};
      else if (address == 16'h0002) value = {20'b0, 4'(ki_shift), 4'b0, 4'(kp_shift)};
      else if (address == 16'h0003) value = {8'b0, active && running ? 8'hFF : 8'h00,
                                             filled() ? 8'hFF : 8'h00, 6'b0, framed, locked()};
      else if (address == 16'h0004) value = {14'b0, tick_dropped, empty_flag, overrun_flag, tag_flag};
      else if (address == 16'h0005) value = 32'(tag_errors);
      else if (address == 16'h0006) value = {12'b0, 4'(mean_count), 16'(mean)};
      else if (address == 16'h0007) begin
        if (locked())
          for (int s = 0; s < 8; s++) value[3*s +: 3] = map[s];
      end
      else if (address == 16'h0008) value = {24'b0, loop_hold};
      else if (address >= 16'h0010 && address < 16'h0018) value = 32'(base[line]);
      else if (address >= 16'h0018 && address < 16'h0020) value = 32'(offset[line]);
      else if (address >= 16'h0020 && address < 16'h0028) value = 32'(phase[line]);
      else if (address >= 16'h0028 && address < 16'h0030) value = 32'(integ[line]);
      return value;
    endfunction

    function void write(bit [15:0] address, bit [31:0] data);
      if (address == 16'h0001) begin
        loop_enable = data[0];
        loop_clear = data[1];
      end else if (address == 16'h0002) begin
        kp_shift = data[3:0];
        ki_shift = data[11:8];
      end else if (address == 16'h0004) begin
        tag_flag &= ~data[7:0];
        overrun_flag &= ~data[15:8];
        empty_flag &= ~data[16];
        tick_dropped &= ~data[17];
      end else if (address == 16'h0008) begin
        loop_hold = data[7:0];
      end else if (address >= 16'h0010 && address < 16'h0018) begin
        base[address[2:0]] = data[14:0];
      end
    endfunction

  endclass

endpackage
