// ============================================================================
// grd_env_pkg.sv - ring host, run control and tests of the testbench
// ============================================================================

`timescale 1ns/1ps

package grd_env_pkg;

  import grd_model_pkg::*;
  import grd_stimulus_pkg::*;

  // ==========================================================================
  // Ring packets, registers and status codes
  // ==========================================================================

  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;
  localparam int OP_TABLE = 3;

  localparam int REG_CONTROL = 8'h00;
  localparam int REG_PLANES  = 8'h01;
  localparam int REG_STATUS  = 8'h02;
  localparam int REG_LATE    = 8'h03;
  localparam int REG_DROP    = 8'h04;
  localparam int REG_SEEK    = 8'h05;

  localparam logic [15:0] ST_OK        = 16'h0001;
  localparam logic [15:0] ST_REFUSED   = 16'h0002;
  localparam logic [15:0] ST_CLK_RESET = 16'h0003;
  localparam logic [15:0] ST_BUSY      = 16'h0004;

  localparam logic [15:0] STATUS_RUNNING   = 16'h0001;
  localparam logic [15:0] STATUS_STOPPING  = 16'h0002;
  localparam logic [15:0] STATUS_READY     = 16'h0004;
  localparam logic [15:0] STATUS_CLK_RESET = 16'h0008;
  localparam logic [15:0] STATUS_LATE      = 16'h0010;
  localparam logic [15:0] STATUS_REFUSED   = 16'h0020;

  // expected handling of each ring word, one ring_clk cycle later
  localparam int K_IDLE   = 0;
  localparam int K_HEADER = 1;
  localparam int K_PASS   = 2;
  localparam int K_STATUS = 3;
  localparam int K_READ   = 4;
  localparam int K_ANY    = 5;
  localparam int K_START  = 6;

  // rst_n and ring_rst_n reach the logic at the third or fourth edge
  localparam int RESET_EDGES = 4;

  localparam int LANES = grd_pkg::LANES;

  typedef enum int {
    SINK_ALWAYS,
    SINK_TOGGLE,
    SINK_PAIRS,
    SINK_THIRDS,
    SINK_RANDOM,
    SINK_BURSTS,
    SINK_STALL
  } sink_mode_t;

  typedef struct {
    bit          valid;
    bit          first;
    logic [15:0] data;
    int          kind;
  } ring_word;

  class grd_env;

    virtual grd_tb_if vif;

    // settings
    string       test_name;
    int unsigned seed;
    real         clk_period;
    real         watchdog_ns;

    grd_model    model;
    grd_random   rng;
    grd_random   junk_rng;
    grd_random   sink_rng;
    grd_kernel   kernel;

    int          errors;
    int          busy_count;

    // sample source and grid sink, run by the clocked process of the bench
    grd_sample   source_queue[$];
    bit          source_offer;
    bit          source_gap_loaded;
    int          source_gap;
    int          withdraw_percent;
    int          withdrawals;

    bit          sink_state;
    int          sink_left;

    // grid mismatches counted instead of failed while vif.grid_probe is set
    int          probe_misses;
    string       probe_first;

    longint      cycle;
    longint      first_accept_cycle;
    longint      last_beat_cycle;
    int          samples_accepted;
    int          grid_beats;

    // samples taken between a start's status word and its answer
    logic [128:0] start_held[$];

    // ring host
    bit          ring_lock;
    logic [15:0] status_seen[$];
    logic [15:0] read_seen[$];
    int          ring_gap_percent;
    int          table_spacing;
    logic [15:0] planes_mirror;
    int          drops_expected;

    int          background_running;

    function new(virtual grd_tb_if vif, string test_name, int unsigned seed, real clk_period);
      this.vif           = vif;
      this.test_name     = test_name;
      this.seed          = seed;
      this.clk_period    = clk_period;
      watchdog_ns        = 400000.0;
      model              = new();
      rng                = new(seed);
      junk_rng           = new(seed ^ 32'h00C0FFEE);
      sink_rng           = new(seed ^ 32'h0BADF00D);
      vif.sink_mode      = SINK_ALWAYS;
      vif.sink_percent   = 50;
      first_accept_cycle = -1;
      table_spacing      = 6;
      planes_mirror      = 16'h0000;
    endfunction

    // ========================================================================
    // Messages
    // ========================================================================

    function string now();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR at %s: %s", now(), text);
      if (errors >= 20) begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $finish;
      end
    endfunction

    function void note(string text);
      $display("[%s] %s", now(), text);
    endfunction

    function bit sink_next();
      case (vif.sink_mode)
        SINK_ALWAYS: return 1;
        SINK_TOGGLE: return cycle[0];
        SINK_PAIRS:  return cycle[1];
        SINK_THIRDS: return (cycle % 3) == 0;
        SINK_RANDOM: return sink_rng.chance(vif.sink_percent);
        SINK_BURSTS: begin
          if (sink_left == 0) begin
            sink_state = !sink_state;
            sink_left  = sink_state ? sink_rng.range(1, 40) : sink_rng.range(1, 160);
          end
          sink_left--;
          return sink_state;
        end
        default:     return 0;
      endcase
    endfunction

    // ========================================================================
    // Waiting
    // ========================================================================

    task wait_clk_cycles(int count);
      repeat (count)
        @(posedge vif.clk);
    endtask

    task wait_ring_cycles(int count);
      repeat (count)
        @(posedge vif.ring_clk);
    endtask

    // ========================================================================
    // ring_clk phase
    // ========================================================================

    // The clocks as the simulator runs them, measured once from their edges:
    // clk's period and one of its rising edges, the ring_clk period, and the
    // drift of ring_clk against clk in one ring cycle (the ring period less
    // the whole clk periods nearest to it). A ring period that is a whole
    // number of clk periods has no drift; at 0.833 ns the 10 ns ring period
    // drifts 0.004 ns a cycle, at 0.9 ns 0.1 ns, and the seeds that set
    // 10.013 and 10.026 ns add 0.013 and 0.026 ns at 1 ns.
    bit          clocks_measured;
    real         clk_measured;
    real         clk_edge_time;
    real         ring_measured;
    real         ring_drift;

    // Taken with no stretch pending and the ring at its own period
    task measure_clocks();
      real edge_time;
      if (clocks_measured)
        return;
      @(posedge vif.clk);
      edge_time = $realtime;
      @(posedge vif.clk);
      clk_measured  = $realtime - edge_time;
      clk_edge_time = $realtime;
      @(posedge vif.ring_clk);
      edge_time = $realtime;
      @(posedge vif.ring_clk);
      ring_measured   = $realtime - edge_time;
      ring_drift      = ring_measured - $floor(ring_measured / clk_measured + 0.5) * clk_measured;
      clocks_measured = 1;
      note($sformatf("clk %0.4f ns, ring_clk %0.4f ns (%0.3f clk cycles): ring_clk drifts %0.4f ns a ring cycle",
                     clk_measured, ring_measured, ring_measured / clk_measured, ring_drift));
    endtask

    // A phase against clk wrapped into one clk period; a value within a
    // femtosecond of the period is 0, so rounding adds no cycle
    function real wrap_phase(real phase);
      phase -= $floor(phase / clk_measured) * clk_measured;
      if (phase > clk_measured - 1.0e-6)
        phase = 0.0;
      return phase;
    endfunction

    // Time from the last rising edge of clk to time t
    function real clk_phase(real t);
      return wrap_phase(t - clk_edge_time);
    endfunction

    // Distance between two phases, either way round the clk period
    function real phase_error(real seen, real due);
      real error;
      error = wrap_phase(seen - due);
      return (error > clk_measured / 2.0) ? clk_measured - error : error;
    endfunction

    // Distance from a phase to the nearer clk edge, in clk cycles
    function real edge_distance(real phase);
      return phase_error(phase, 0.0) / clk_measured;
    endfunction

    // Time from a rising edge of clk to the next rising edge of ring_clk;
    // returns at the clk edge after that ring_clk edge
    task ring_phase_now(output real phase);
      measure_clocks();
      @(posedge vif.ring_clk);
      phase = clk_phase($realtime);
      @(posedge vif.clk);
    endtask

    // Moves ring_clk later until it rises phase ns after clk, by stretching
    // one low phase; the ring must be idle, since one ring cycle grows. The
    // stretch allows for the drift of the stretched cycle, so the first edge
    // after it rises at the phase set; the check three edges after the one
    // measured expects that phase moved on by two cycles of drift, within
    // 2 ps, so a stretch of the wrong length still fails.
    task set_ring_phase(real phase);
      real now_phase;
      real stretch;
      real due;
      ring_phase_now(now_phase);
      stretch          = wrap_phase(phase - now_phase - ring_drift);
      vif.ring_stretch = stretch;
      wait_ring_cycles(2);
      ring_phase_now(now_phase);
      due = wrap_phase(phase + 2.0 * ring_drift);
      if (phase_error(now_phase, due) > 0.002)
        fail({$sformatf("ring_clk rises %0.3f ns after clk, %0.3f ns was set and %0.3f ns is due ", now_phase,
                        phase, due),
              $sformatf("after two ring cycles of %0.4f ns drift", ring_drift)});
    endtask

    // The phases nearest a clk edge that a sweep may steer to: 0.1 of a
    // cycle from it, rounded away from the edge to the picosecond, and one
    // picosecond more, since the simulator may round a stretched half period
    // of ring_clk by that much. The clocks must have been measured.
    function real sweep_low();
      return ($ceil(100.0 * clk_measured - 1.0e-6) + 1.0) / 1000.0;
    endfunction

    function real sweep_high();
      return ($floor(900.0 * clk_measured + 1.0e-6) - 1.0) / 1000.0;
    endfunction

    // Three phases besides the bench's own, each at least 0.1 of a cycle
    // from a clk edge, so no ring_clk edge meets a clk edge
    function void sweep_phases(output real phases[3]);
      phases[0] = sweep_low();
      phases[1] = 0.35 * clk_measured;
      phases[2] = 0.6 * clk_measured;
    endfunction

    // The bench's own phase for a sweep: where ring_clk drifts it has none,
    // so it is the phase that ring_clk shows when the sweep starts, moved out
    // to 0.1 of a cycle from the nearer clk edge where it lies closer
    task own_sweep_phase(output real phase);
      ring_phase_now(phase);
      if (phase < sweep_low())
        phase = sweep_low();
      else if (phase > sweep_high())
        phase = sweep_high();
    endtask

    // Returns just after the ring_clk edge that drives the next word of this
    // kind onto ring_in, or fails after limit ring cycles
    task wait_word_driven(int kind, int limit, string what);
      int waited;
      waited = 0;
      do begin
        @(posedge vif.ring_clk);
        #(0.1);
        if (++waited > limit) begin
          fail($sformatf("no %s came onto ring_in within %0d ring cycles", what, limit));
          return;
        end
      end while (!(vif.ring_in_valid === 1'b1 && vif.ring_in_kind == kind));
    endtask

    // Where ring_clk drifts against clk, a phase set before a packet has
    // moved on when its status word is taken. A phase sweep steers the
    // packet instead: once its header is on ring_in, the next low phase is
    // stretched so that the edge that takes the status word, edges ring
    // cycles after the header's, rises phase ns after clk. The packet must
    // go without gaps, and its later edges are not stretched.
    task steer_status_edge(real phase, int edges);
      wait_word_driven(K_HEADER, 20, "header of a steered packet");
      if (ring_gap_percent != 0)
        fail("a steered packet must go without gaps");
      vif.ring_stretch = wrap_phase(phase - clk_phase($realtime - 0.1) - edges * ring_drift);
    endtask

    // Just after the edge that drove the status word: the phase of the edge
    // that takes it, one ring cycle later
    function real status_edge_phase();
      return wrap_phase(clk_phase($realtime - 0.1) + ring_drift);
    endfunction

    // A sweep case stands only where the edge that decides it rises where it
    // was steered and at least 0.1 of a clk cycle from a clk edge
    function void check_sweep_edge(real seen, real steered, string what);
      if (phase_error(seen, steered) > 0.002)
        fail($sformatf("%s: the status word was taken %0.3f ns after clk, steered to %0.3f ns", what, seen,
                       steered));
      if (edge_distance(seen) < 0.1 - 1.0e-6)
        fail($sformatf("%s: the status word was taken %0.3f ns after clk, %0.3f of a cycle from a clk edge (0.1 at least)",
                       what, seen, edge_distance(seen)));
    endfunction

    // ========================================================================
    // Ring host
    // ========================================================================

    // Set at a falling edge, the word is driven at the next rising edge and
    // taken by the engine at the one after
    task ring_put(bit valid, bit first, logic [15:0] data, int kind);
      @(negedge vif.ring_clk);
      vif.ring_next_valid = valid;
      vif.ring_next_first = valid ? first : junk_rng.chance(50);
      vif.ring_next_data  = valid ? data : 16'(junk_rng.next());
      vif.ring_next_kind  = valid ? kind : K_IDLE;
    endtask

    task ring_idle(int words);
      repeat (words)
        ring_put(0, 0, 16'h0, K_IDLE);
    endtask

    task ring_acquire();
      real deadline;
      deadline = $realtime + 200000.0;
      while (ring_lock) begin
        if ($realtime > deadline) begin
          fail("the ring host stayed busy with another packet for 200000 ns");
          break;
        end
        @(posedge vif.ring_clk);
      end
      ring_lock = 1;
      status_seen.delete();
      read_seen.delete();
    endtask

    // One packet; a packet for this engine returns its status (and READ data)
    task ring_packet(input int opcode, input int hop, input int address, input logic [15:0] body[8],
                     input int words, input int status_kind, output logic [15:0] status, output logic [15:0] data);
      ring_acquire();
      ring_put(1, 1, {opcode[3:0], hop[3:0], address[7:0]}, K_HEADER);
      for (int n = 0; n < words; n++) begin
        if (ring_gap_percent > 0 && rng.chance(ring_gap_percent))
          ring_idle(rng.range(1, 3));
        ring_put(1, 0, body[n], (hop == 0 && opcode == OP_READ) ? K_READ : K_PASS);
      end
      if (ring_gap_percent > 0 && rng.chance(ring_gap_percent))
        ring_idle(rng.range(1, 3));
      ring_put(1, 0, 16'h0000, (hop == 0) ? status_kind : K_PASS);
      ring_idle(1);
      repeat (2)
        @(posedge vif.ring_clk);
      #1;
      ring_lock = 0;
      status    = 16'h0;
      data      = 16'h0;
      if (hop != 0 || status_kind == K_PASS)
        return;
      if (status_seen.size() != 1)
        fail($sformatf("%0d status words came back for opcode %0d address %02h", status_seen.size(), opcode,
                       address));
      else
        status = status_seen.pop_front();
      if (opcode == OP_READ) begin
        if (read_seen.size() != 1)
          fail("no data word came back for a READ");
        else
          data = read_seen.pop_front();
      end
    endtask

    // Raw words; ring_rst_n changes just after the edge that drives word
    // release_at or assert_at, so that word is taken at the first edge after
    task ring_script(ring_word words[$], int release_at = -1, int assert_at = -1);
      ring_acquire();
      foreach (words[n]) begin
        ring_put(words[n].valid, words[n].first, words[n].data, words[n].kind);
        if (n == release_at || n == assert_at) begin
          @(posedge vif.ring_clk);
          #3;
          vif.ring_rst_n = (n == release_at);
        end
      end
      ring_idle(1);
      repeat (2)
        @(posedge vif.ring_clk);
      #1;
      ring_lock = 0;
    endtask

    function void add_word(ref ring_word words[$], input bit valid, input bit first, input logic [15:0] data,
                           input int kind);
      ring_word word;
      word.valid = valid;
      word.first = first;
      word.data  = data;
      word.kind  = kind;
      words.push_back(word);
    endfunction

    // A start's answer decides whether the samples taken meanwhile were legal
    function void resolve_start(logic [15:0] status);
      if (status == ST_OK) begin
        model.start(planes_mirror[7:0], planes_mirror[15:8]);
        while (start_held.size() > 0) begin
          logic [128:0] held;
          string        message;
          held = start_held.pop_front();
          message  = model.accept(held[127:0], held[128]);
          if (message != "")
            fail(message);
        end
      end else if (start_held.size() > 0) begin
        fail("sample accepted around a start that was not granted");
        start_held.delete();
      end
      vif.start_window = 0;
    endfunction

    // A packet for this engine, sent again while it is answered BUSY
    task command(input int opcode, input int address, input logic [15:0] body[8], input int words,
                 output logic [15:0] status, output logic [15:0] data);
      int tries;
      bit is_start;
      tries    = 0;
      is_start = (opcode == OP_WRITE && address == REG_CONTROL && body[0][0]);
      forever begin
        ring_packet(opcode, 0, address, body, words, is_start ? K_START : K_STATUS, status, data);
        if (is_start)
          resolve_start(status);
        if (status != ST_BUSY)
          break;
        busy_count++;
        tries++;
        if (tries > 40) begin
          fail("a command stayed BUSY for 40 tries");
          break;
        end
        wait_ring_cycles(rng.range(0, 3));
      end
    endtask

    task reg_write(int address, logic [15:0] value, logic [15:0] expected, string what);
      logic [15:0] body[8];
      logic [15:0] status;
      logic [15:0] data;
      body    = '{default: 16'h0};
      body[0] = value;
      command(OP_WRITE, address, body, 1, status, data);
      if (status !== expected)
        fail($sformatf("%s: WRITE %02h = %04h answered %04h, expected %04h", what, address, value, status,
                       expected));
      if (status == ST_OK && address == REG_PLANES)
        planes_mirror = value;
    endtask

    task reg_read(input int address, output logic [15:0] value, input logic [15:0] expected = ST_OK);
      logic [15:0] body[8];
      logic [15:0] status;
      body    = '{default: 16'h0};
      body[0] = 16'(rng.next()) | 16'h8000;
      command(OP_READ, address, body, 1, status, value);
      if (status !== expected)
        fail($sformatf("READ %02h answered %04h, expected %04h", address, status, expected));
    endtask

    task read_expect(int address, logic [15:0] expected, logic [15:0] mask, string what);
      logic [15:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)", what, address, value, expected,
                       mask));
    endtask

    task table_write(int phase, int taps[4], logic [15:0] expected, bit sign_extend);
      logic [15:0] body[8];
      logic [15:0] status;
      logic [15:0] data;
      body = '{default: 16'h0};
      for (int k = 0; k < 4; k++) begin
        body[k]        = 16'(taps[k]);
        body[k][15:14] = sign_extend ? {2{body[k][13]}} : 2'b00;
      end
      command(OP_TABLE, phase, body, 4, status, data);
      if (status !== expected)
        fail($sformatf("TABLE phase %0d answered %04h, expected %04h", phase, status, expected));
      if (status == ST_OK)
        model.set_table(phase, taps[0], taps[1], taps[2], taps[3]);
    endtask

    task load_table(grd_kernel source, bit sign_extend);
      int taps[4];
      for (int p = 0; p < PHASES; p++) begin
        for (int k = 0; k < 4; k++)
          taps[k] = source.entry(k, p);
        table_write(p, taps, ST_OK, sign_extend);
        wait_ring_cycles(table_spacing);
      end
    endtask

    task read_status(output logic [15:0] value);
      reg_read(REG_STATUS, value);
    endtask

    task wait_status(logic [15:0] mask, logic [15:0] wanted, real timeout_ns, string what);
      logic [15:0] value;
      real         deadline;
      deadline = $realtime + timeout_ns;
      forever begin
        read_status(value);
        if ((value & mask) == wanted)
          return;
        if ($realtime > deadline) begin
          fail($sformatf("%s: STATUS still %04h after %0.0f ns", what, value, timeout_ns));
          return;
        end
        wait_ring_cycles(4);
      end
    endtask

    // Every register against the model, where nothing is moving
    task check_registers(string where, bit late_known = 1);
      logic [15:0] expected;
      expected = 16'h0;
      if (model.running())
        expected |= STATUS_RUNNING;
      if (model.stopping())
        expected |= STATUS_STOPPING;
      if (!model.running())
        expected |= STATUS_READY;
      if (model.late_flag)
        expected |= STATUS_LATE;
      read_expect(REG_CONTROL, model.running() ? 16'h1 : 16'h0, 16'h0001, {where, ", CONTROL"});
      read_expect(REG_PLANES, planes_mirror, 16'hFFFF, {where, ", PLANES"});
      read_expect(REG_STATUS, expected, late_known ? 16'hFFFF : 16'hFFEF, {where, ", STATUS"});
      read_expect(REG_LATE, 16'(model.late_count), 16'hFFFF, {where, ", LATE_COUNT"});
      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, {where, ", DROP_COUNT"});
      read_expect(REG_SEEK, 16'(model.seek_count), 16'hFFFF, {where, ", SEEK_COUNT"});
    endtask

    // ========================================================================
    // Run control
    // ========================================================================

    task source_load(grd_sample samples[$]);
      foreach (samples[n])
        source_queue.push_back(samples[n]);
    endtask

    // The engine accepts a withdrawn beat; only used while it is stopped
    task source_withdraw();
      vif.source_pause = 1;
      source_queue.delete();
      source_offer = 0;
      wait_clk_cycles(2);
      vif.source_pause = 0;
    endtask

    task wait_source_empty(real timeout_ns, string what);
      real deadline;
      deadline = $realtime + timeout_ns;
      while (source_queue.size() > 0 || source_offer) begin
        if ($realtime > deadline) begin
          fail($sformatf("%s: %0d samples still waiting after %0.0f ns", what, source_queue.size(), timeout_ns));
          return;
        end
        wait_clk_cycles(16);
      end
    endtask

    task wait_planes_out(real timeout_ns, string what);
      real deadline;
      deadline = $realtime + timeout_ns;
      while (model.pending_planes()) begin
        if ($realtime > deadline) begin
          fail($sformatf("%s: planes still due after %0.0f ns", what, timeout_ns));
          return;
        end
        wait_clk_cycles(16);
      end
    endtask

    // A counter may lag the port while samples wait in the engine; it must
    // reach the model's value and never pass it
    task wait_counter(int address, int expected, real timeout_ns, string what);
      logic [15:0] value;
      real         deadline;
      deadline = $realtime + timeout_ns;
      forever begin
        reg_read(address, value);
        if (value == 16'(expected))
          return;
        if (value > 16'(expected) || $realtime > deadline) begin
          fail($sformatf("%s: register %02h reads %0d, expected %0d", what, address, value, expected));
          return;
        end
        wait_ring_cycles(10);
      end
    endtask

    task wait_quiet_source();
      int cycles;
      wait_clk_cycles(2);
      cycles = 0;
      while (source_offer) begin
        if (++cycles > 20000) begin
          fail("a source beat was still offered 20000 cycles after the source paused");
          return;
        end
        wait_clk_cycles(1);
      end
    endtask

    task start_run(int first_plane, int last_plane);
      logic [15:0] value;
      wait_status(STATUS_READY | STATUS_RUNNING | STATUS_CLK_RESET, STATUS_READY, 20000.0, "ready before a start");
      value = {8'(last_plane), 8'(first_plane)};
      reg_write(REG_PLANES, value, ST_OK, "PLANES before a start");
      reg_write(REG_CONTROL, 16'h1, ST_OK, "start");
      note($sformatf("run started, planes %0d to %0d", first_plane, last_plane));
    endtask

    task stop_run();
      reg_write(REG_CONTROL, 16'h0, ST_OK, "stop");
      model.request_stop();
    endtask

    // STATUS.running may only clear once the run's last plane has left
    task wait_stopped(real timeout_ns, string what);
      logic [15:0] value;
      real         deadline;
      deadline = $realtime + timeout_ns;
      forever begin
        read_status(value);
        if (!value[0]) begin
          if (model.running())
            fail($sformatf("%s: STATUS.running cleared while the model still has planes due", what));
          break;
        end
        if ($realtime > deadline) begin
          fail($sformatf("%s: still running after %0.0f ns", what, timeout_ns));
          return;
        end
        wait_ring_cycles(4);
      end
      wait_status(STATUS_READY | STATUS_RUNNING | STATUS_STOPPING, STATUS_READY, 5000.0, what);
    endtask

    // Sends what is queued, stops, and waits for the last plane
    task finish_run(real timeout_ns, string what);
      wait_source_empty(timeout_ns, what);
      wait_ring_cycles(4);
      stop_run();
      wait_planes_out(timeout_ns, what);
      wait_stopped(timeout_ns, what);
    endtask

    // ========================================================================
    // Power-on and end of test
    // ========================================================================

    task power_on(grd_kernel source, bit sign_extend);
      string report;
      int    failures;
      vif.rst_n         = 0;
      vif.ring_rst_n    = 0;
      vif.ring_next_valid = 0;
      vif.ring_next_first = 0;
      vif.ring_next_data  = '0;
      vif.ring_next_kind  = K_IDLE;
      #(40.3 * clk_period);
      vif.rst_n = 1;
      #(37.1);
      vif.ring_rst_n = 1;
      wait_ring_cycles(6);

      wait_status(STATUS_READY | STATUS_RUNNING | STATUS_CLK_RESET, STATUS_READY, 20000.0, "ready after power-on");
      load_table(source, sign_extend);
      failures = model.check_kernel(source, report);
      note($sformatf("table: %s, loaded with %0d BUSY answers", source.name, busy_count));
      $display("%s", report);
      if (failures > 0)
        fail($sformatf("interpolated weights miss the analytic kernel at %0d taps", failures));
    endtask

    task end_test();
      wait_clk_cycles(300);
      if (source_queue.size() > 0)
        fail($sformatf("%0d samples were never accepted", source_queue.size()));
      if (model.pending_planes())
        fail("planes still due at the end of the test");
      note($sformatf("%0d samples accepted, %0d tiles, %0d late, %0d grid beats (%0d planes), %0d BUSY answers",
                     samples_accepted, model.tiles_started, model.samples_late, grid_beats, model.planes_sent,
                     busy_count));
      note($sformatf("%0d contributions (%0d accumulator wraps), %0d dropped outside the tile, %0d outside the planes",
                     model.contributions, model.wraps, model.points_outside, model.points_out_of_range));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    endtask

    task run();
      note($sformatf("test %s, seed %0d, LANES %0d, clk %0.3f ns", test_name, seed, LANES, clk_period));
      case (test_name)
        "workload":     test_workload();
        "radial":       test_radial();
        "hazard":       test_hazard();
        "late":         test_late();
        "edges":        test_edges();
        "backpressure": test_backpressure();
        "ring":         test_ring();
        "reset_clk":    test_reset_clk();
        "reset_ring":   test_reset_ring();
        "random":       test_random();
        "counters":     test_counters();
        "table_check":  test_table_check();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      end_test();
    endtask

    // ========================================================================
    // Stimulus helpers
    // ========================================================================

    function grd_sample sample_at(real x, real y, real z);
      return make_sample(to_fixed(x), to_fixed(y), to_fixed(z), rng.range(-32768, 32767), rng.range(-32768, 32767));
    endfunction

    function real inside_coordinate();
      return 2.0 + 11.0 * rng.unit();
    endfunction

    task set_watchdog(real fixed_ns, real sample_slots);
      watchdog_ns = $realtime + fixed_ns + sample_slots * (64.0 / LANES) * clk_period * 1.5;
    endtask

    // An open tile of more than count samples; the deadline fails with its
    // own message rather than the watchdog
    task wait_tile_samples(int count, real timeout_ns = 50000.0);
      real deadline;
      deadline = $realtime + timeout_ns;
      while (!(model.tile_open() && model.open_tile.samples > count)) begin
        if ($realtime > deadline) begin
          fail({$sformatf("no open tile of more than %0d samples within %0.0f ns: %0d samples queued, ", count,
                          timeout_ns, source_queue.size()),
                $sformatf("tile open %0b with %0d samples", model.tile_open(),
                          model.tile_open() ? model.open_tile.samples : 0)});
          return;
        end
        wait_clk_cycles(4);
      end
    endtask

    task wait_for_port(int what, int limit, output bit found);
      found = 0;
      repeat (limit) begin
        @(posedge vif.clk);
        #(0.01 * clk_period);
        case (what)
          0: found = vif.sample_tvalid === 1'b1 && vif.sample_tready === 1'b1;
          1: found = vif.sample_tvalid === 1'b1 && vif.sample_tready === 1'b0;
          2: found = vif.sample_tvalid === 1'b0;
          3: found = vif.grid_tvalid === 1'b1 && vif.grid_tready === 1'b0;
          default: found = vif.grid_tvalid === 1'b1 && vif.grid_tready === 1'b1;
        endcase
        if (found)
          return;
      end
    endtask

    task add_random_tiles(int first_plane, int last_plane, int tiles, int count, int gap_percent,
                          int late_percent);
      grd_sample samples[$];
      repeat (tiles)
        random_tile(samples, rng, first_plane, last_plane, rng.range(count / 2, count), gap_percent, late_percent);
      source_load(samples);
    endtask

    // Background ring traffic while the clk domain runs: reads, packets for
    // other engines, and commands that a running engine refuses
    task ring_traffic();
      logic [15:0] body[8];
      logic [15:0] value;
      logic [15:0] status;
      background_running++;
      wait_ring_cycles(20);
      while (!vif.background_stop) begin
        int choice;
        choice = rng.range(0, 99);
        if (choice < 35) begin
          int address;
          address = rng.range(0, 5);
          reg_read(address, value);
          if (address == REG_PLANES && value !== planes_mirror)
            fail($sformatf("PLANES reads %04h during a run, expected %04h", value, planes_mirror));
          if (address == REG_DROP && value !== 16'(drops_expected))
            fail($sformatf("DROP_COUNT reads %0d during a run, expected %0d", value, drops_expected));
        end else if (choice < 65) begin
          for (int n = 0; n < 8; n++)
            body[n] = 16'(rng.next());
          ring_packet(rng.range(0, 15), rng.range(1, 15), rng.range(0, 255), body, rng.range(0, 6), K_PASS, status,
                      value);
        end else if (choice < 75) begin
          reg_read(rng.range(6, 255), value, ST_REFUSED);
          if (value !== 16'h0)
            fail($sformatf("refused READ returned data %04h", value));
        end else if (choice < 85 && model.running() && !model.stop_asked) begin
          reg_write(REG_PLANES, 16'(rng.next()), ST_REFUSED, "PLANES during a run");
        end else if (model.running() && !model.stop_asked) begin
          int taps[4];
          foreach (taps[k])
            taps[k] = rng.range(-8192, 8191);
          table_write(rng.range(0, 63), taps, ST_REFUSED, 0);
        end
        wait_ring_cycles(rng.range(0, 30));
      end
      background_running--;
    endtask

    task sink_shuffle(int low, int high);
      background_running++;
      while (!vif.background_stop) begin
        vif.sink_mode    = rng.range(0, 5);
        vif.sink_percent = rng.range(10, 95);
        wait_clk_cycles(rng.range(low, high));
      end
      vif.sink_mode = SINK_ALWAYS;
      background_running--;
    endtask

    task stop_background();
      real deadline;
      deadline = $realtime + 20000.0;
      vif.background_stop = 1;
      while (background_running > 0) begin
        if ($realtime > deadline) begin
          fail($sformatf("%0d background processes still ran 20000 ns after they were stopped", background_running));
          break;
        end
        wait_clk_cycles(4);
      end
      vif.background_stop = 0;
    endtask

    // ========================================================================
    // workload: sustained stack-of-spirals, source always valid, sink always ready
    // ========================================================================

    task test_workload();
      grd_kaiser_bessel kaiser;
      grd_sample        samples[$];
      int               per_stack[12];
      string            counts;
      longint           cycles;
      real              rate;

      kaiser     = new(7.0);
      kernel = kaiser;
      spiral_workload(samples, per_stack);
      set_watchdog(60000.0, samples.size());

      // offered from power-on: nothing may be taken before the start
      source_load(samples);
      power_on(kernel, 1);

      counts = "";
      foreach (per_stack[k])
        counts = {counts, $sformatf(" %0d", per_stack[k])};
      note($sformatf("workload: %0d samples, per stack%s", samples.size(), counts));
      first_accept_cycle = -1;
      start_run(0, 11);
      wait_source_empty(200000.0, "workload");
      wait_planes_out(20000.0, "workload");

      cycles = last_beat_cycle - first_accept_cycle;
      rate   = 100.0 * samples.size() * (64.0 / LANES) / cycles;
      note($sformatf("workload: %0d samples in %0d cycles from the first sample to the last beat", samples.size(),
                     cycles));
      $display("FIGURE sample_rate_pct %0.1f", rate);

      stop_run();
      wait_stopped(5000.0, "after the workload");
      check_registers("after the workload");
    endtask

    // ========================================================================
    // radial: 3D spokes sorted by z, repeated hits at the centre
    // ========================================================================

    task test_radial();
      grd_kaiser_bessel kaiser;
      grd_sample        samples[$];

      kaiser     = new(8.0);
      kernel = kaiser;
      radial_spokes(samples, 8.3, 7.6, 8.4, 24, 9.0, seed + 11);
      radial_spokes(samples, 3.7, 12.2, 2.6, 16, 6.0, seed + 12);
      set_watchdog(60000.0, samples.size());
      power_on(kernel, 0);
      note($sformatf("radial: %0d samples in two tiles", samples.size()));

      start_run(0, 17);
      source_load(samples);
      finish_run(200000.0, "radial");
      check_registers("after the radial tiles");
    endtask

    // ========================================================================
    // hazard: repeated hits at short distances, every x0 mod 4
    // ========================================================================

    task test_hazard();
      grd_windowed_sinc sinc;
      grd_sample        samples[$];

      sinc     = new(4.0, 0.8);
      kernel = sinc;
      for (int x_mod = 0; x_mod < 4; x_mod++) begin
        hazard_tile(samples, rng, x_mod, 0);
        hazard_tile(samples, rng, x_mod, 1);
        hazard_gap_tile(samples, rng, x_mod, LANES, 0);
        hazard_gap_tile(samples, rng, x_mod, LANES, 1);
      end
      wrap_tile(samples, 2100);
      set_watchdog(80000.0, samples.size() * 3);
      power_on(kernel, 1);
      note($sformatf("hazard: %0d samples in 17 tiles", samples.size()));

      start_run(0, 15);
      source_load(samples);
      finish_run(400000.0, "hazard");
      check_registers("after the hazard tiles");
    endtask

    // ========================================================================
    // late: exactly four planes late (kept) and five (dropped)
    // ========================================================================

    task late_tile(ref grd_sample samples[$], input int zs[$]);
      int start;
      start = samples.size();
      foreach (zs[n])
        samples.push_back(make_sample(to_fixed(inside_coordinate()), to_fixed(inside_coordinate()), zs[n],
                                      rng.range(-32768, 32767), rng.range(-32768, 32767)));
      close_tile(samples, start);
    endtask

    task test_late();
      grd_kaiser_bessel kaiser;
      grd_sample        samples[$];
      int               zs[$];

      kaiser     = new(7.0);
      kernel = kaiser;
      set_watchdog(80000.0, 200);
      power_on(kernel, 1);

      // front 10, 12 and 16 with samples at F-4 and F-5; the tile ends on a late one
      zs = '{10 * 256 + 128, 6 * 256 + 50, 5 * 256 + 255, 12 * 256, 8 * 256, 7 * 256 + 255,
             16 * 256 + 64, 12 * 256 + 10, 11 * 256 + 200, 16 * 256 + 100, 3 * 256 + 7};
      late_tile(samples, zs);

      // a new tile starts with no front; the rule near plane 0
      zs = '{0 * 256 + 128, 4 * 256, 0 * 256 + 1, 5 * 256, 0 * 256 + 200, 1 * 256 + 3, 2 * 256};
      late_tile(samples, zs);

      start_run(0, 20);
      source_load(samples);
      wait_source_empty(50000.0, "late tiles");
      if (model.late_count != 5)
        fail($sformatf("model counts %0d late samples in the first run, 5 by hand", model.late_count));
      wait_counter(REG_LATE, model.late_count, 20000.0, "LATE_COUNT during the first run");
      read_expect(REG_STATUS, STATUS_LATE | STATUS_RUNNING, STATUS_LATE | STATUS_RUNNING, "STATUS.late");
      finish_run(50000.0, "late tiles");
      check_registers("after the first late run");

      // a start clears the count and the flag
      start_run(192, 255);
      wait_ring_cycles(20);
      read_expect(REG_LATE, 16'h0, 16'hFFFF, "LATE_COUNT after a new start");
      read_expect(REG_STATUS, STATUS_RUNNING, STATUS_LATE | STATUS_RUNNING, "STATUS.late after a new start");
      samples.delete();
      zs = '{200 * 256, 196 * 256 + 9, 195 * 256 + 255, 255 * 256 + 255, 251 * 256, 250 * 256 + 128};
      late_tile(samples, zs);
      source_load(samples);
      finish_run(50000.0, "late tile near plane 255");
      if (model.late_count != 2)
        fail($sformatf("model counts %0d late samples in the second run, 2 by hand", model.late_count));
      check_registers("after the second late run");
    endtask

    // ========================================================================
    // edges: tile borders, plane range ends, planes 0 and 255, empty ranges
    // ========================================================================

    task edge_run(int first_plane, int last_plane, grd_sample samples[$], string what);
      start_run(first_plane, last_plane);
      source_load(samples);
      finish_run(100000.0, what);
      check_registers({"after ", what});
    endtask

    task test_edges();
      grd_windowed_sinc sinc;
      grd_sample        samples[$];
      real              xs[$];
      real              z;
      int               start;
      int               beats_before;

      sinc     = new(5.0, 0.75);
      kernel = sinc;
      set_watchdog(120000.0, 500);
      power_on(kernel, 0);

      // columns and rows around 0 and 15, and the ends of the signed range
      xs = '{-3.0, -2.5, -2.004, -1.5, -1.0, -0.5, -0.004, 0.0, 0.5, 7.3, 14.9, 15.0, 15.5, 15.996, 16.0, 16.5,
             17.0, 17.5, -128.0, 127.996};
      z  = 1.0;
      foreach (xs[n]) begin
        samples.push_back(sample_at(xs[n], inside_coordinate(), z));
        samples.push_back(sample_at(inside_coordinate(), xs[n], z + 0.1));
        z += 0.33;
      end
      samples.push_back(sample_at(-0.5, -0.5, z));
      samples.push_back(sample_at(15.5, 15.5, z));
      samples.push_back(sample_at(-1.5, 16.5, z));
      samples.push_back(sample_at(16.5, -1.5, z));
      samples.push_back(sample_at(-0.004, 15.996, z));
      samples.push_back(sample_at(-3.0, 5.0, z));
      close_tile(samples, 0);

      // the first bit is not checked after the run's first tile
      start = samples.size();
      z     = 2.0;
      repeat (20) begin
        samples.push_back(sample_at(-1.0 + 17.0 * rng.unit(), -1.0 + 17.0 * rng.unit(), z));
        z += 0.5;
      end
      samples.push_back(sample_at(4.0, 17.0, z));
      close_tile(samples, start);
      samples[start].first     = 0;
      samples[start + 7].first = 1;

      start = samples.size();
      samples.push_back(sample_at(8.5, 8.5, 7.5));
      close_tile(samples, start);
      edge_run(0, 15, samples, "tile borders");

      // planes 0 to 3, with the tile ending on a sample outside the range
      samples.delete();
      for (int n = 0; n < 6; n++)
        samples.push_back(sample_at(inside_coordinate(), inside_coordinate(), real'(n) * 0.62));
      samples.push_back(sample_at(6.0, 6.0, 3.5));
      samples.push_back(sample_at(6.0, 6.0, 10.0));
      close_tile(samples, 0);
      edge_run(0, 3, samples, "planes 0 to 3");

      // planes 250 to 255, two tiles back to back
      samples.delete();
      samples.push_back(sample_at(3.0, 4.0, 249.0));
      samples.push_back(sample_at(0.2, 15.7, 252.5));
      samples.push_back(sample_at(7.0, 7.0, 255.0));
      samples.push_back(make_sample(to_fixed(9.0), to_fixed(9.0), 16'hFFFF, 32767, -32768));
      samples.push_back(sample_at(12.0, 1.0, 255.5));
      close_tile(samples, 0);
      start = samples.size();
      samples.push_back(sample_at(5.0, 5.0, 254.0));
      samples.push_back(make_sample(to_fixed(15.9), to_fixed(0.1), 16'hFFFF, -32768, 32767));
      close_tile(samples, start);
      edge_run(250, 255, samples, "planes 250 to 255");

      // first plane above the last: tiles send no plane
      samples.delete();
      for (int t = 0; t < 2; t++) begin
        start = samples.size();
        for (int n = 0; n < 10; n++)
          samples.push_back(sample_at(inside_coordinate(), inside_coordinate(), 2.0 + n));
        close_tile(samples, start);
      end
      beats_before = grid_beats;
      edge_run(9, 4, samples, "first plane above the last");
      if (grid_beats != beats_before)
        fail("grid beats sent for a run whose first plane is above its last");

      // every plane from 0 to 255
      samples.delete();
      samples.push_back(sample_at(1.0, 2.0, 0.5));
      samples.push_back(sample_at(14.5, 13.0, 0.75));
      samples.push_back(sample_at(8.0, 8.0, 128.3));
      samples.push_back(sample_at(0.0, 15.0, 255.5));
      close_tile(samples, 0);
      edge_run(0, 255, samples, "planes 0 to 255");

      // the ends of a range inside the sweep
      samples.delete();
      z = 3.0;
      repeat (30) begin
        samples.push_back(sample_at(-1.0 + 17.0 * rng.unit(), -1.0 + 17.0 * rng.unit(), z));
        z += 0.3;
      end
      close_tile(samples, 0);
      edge_run(5, 9, samples, "planes 5 to 9");

      stop_tlast_sweep();
    endtask

    // ========================================================================
    // backpressure: grid_tready patterns
    // ========================================================================

    task test_backpressure();
      grd_kaiser_bessel kaiser;
      sink_mode_t       modes[$];

      kaiser     = new(6.5);
      kernel = kaiser;
      set_watchdog(120000.0, 1200 * 2);
      power_on(kernel, 1);

      start_run(0, 9);
      add_random_tiles(0, 9, 6, 200, 5, 3);
      modes = '{SINK_TOGGLE, SINK_PAIRS, SINK_THIRDS, SINK_BURSTS, SINK_RANDOM, SINK_STALL, SINK_TOGGLE, SINK_BURSTS,
                SINK_PAIRS, SINK_RANDOM};
      foreach (modes[n]) begin
        vif.sink_mode    = modes[n];
        vif.sink_percent = (n < 6) ? 50 : 15;
        wait_clk_cycles(modes[n] == SINK_STALL ? 3000 : 1500);
      end
      vif.sink_mode = SINK_PAIRS;
      finish_run(200000.0, "backpressure");
      vif.sink_mode = SINK_ALWAYS;
      check_registers("after backpressure");
    endtask

    // ========================================================================
    // ring: packets, registers, refusals, BUSY, stop and restart
    // ========================================================================

    task test_ring();
      grd_kaiser_bessel kaiser;
      grd_sample        samples[$];
      logic [15:0]      body[8];
      logic [15:0]      status;
      logic [15:0]      value;
      int               taps[4];
      int               unknown[4];
      bit               found;

      kaiser     = new(7.0);
      kernel = kaiser;
      set_watchdog(150000.0, 1500);
      power_on(kernel, 0);
      note($sformatf("%0d BUSY answers while loading the table", busy_count));
      check_registers("after power-on");

      // unknown addresses and read-only registers
      unknown = '{8'h06, 8'h07, 8'h40, 8'hFF};
      foreach (unknown[n]) begin
        reg_read(unknown[n], value, ST_REFUSED);
        if (value !== 16'h0)
          fail($sformatf("refused READ %02h returned %04h", unknown[n], value));
      end
      for (int address = REG_STATUS; address <= 8'h06; address++)
        reg_write(address, 16'h5A5A, ST_REFUSED, "write to a read-only or unknown register");
      reg_write(8'h80, 16'h0001, ST_REFUSED, "write to an unknown register");
      reg_write(REG_CONTROL, 16'h0, ST_OK, "stop while stopped");

      // packets for other engines, of any opcode and length
      for (int hop = 1; hop < 16; hop++) begin
        for (int n = 0; n < 8; n++)
          body[n] = 16'(rng.next());
        ring_packet(hop, hop, rng.range(0, 255), body, hop % 7, K_PASS, status, value);
      end
      read_expect(REG_DROP, 16'h0, 16'hFFFF, "DROP_COUNT after packets for other engines");
      read_expect(REG_PLANES, 16'h0, 16'hFFFF, "PLANES after packets for other engines");

      // too short: a header arrives before the status word; the new packet counts
      begin
        ring_word words[$];
        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_PLANES)}, K_HEADER);
        add_word(words, 1, 0, 16'h0505, K_PASS);
        ring_script(words, -1, -1);
      end
      drops_expected++;
      read_expect(REG_PLANES, 16'h0, 16'hFFFF, "PLANES after a short WRITE");
      begin
        ring_word words[$];
        add_word(words, 1, 1, {4'(OP_TABLE), 4'h0, 8'd3}, K_HEADER);
        ring_script(words, -1, -1);
      end
      drops_expected++;
      read_expect(REG_PLANES, 16'h0, 16'hFFFF, "PLANES after a header alone");
      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after short packets");
      begin
        ring_word words[$];
        add_word(words, 1, 1, {4'(OP_TABLE), 4'h0, 8'd3}, K_HEADER);
        add_word(words, 1, 0, 16'h1FFF, K_PASS);
        add_word(words, 1, 0, 16'h2000, K_PASS);
        add_word(words, 1, 0, 16'h1234, K_PASS);
        ring_script(words, -1, -1);
      end
      drops_expected++;
      read_expect(REG_PLANES, 16'h0, 16'hFFFF, "PLANES after a short TABLE");
      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a short TABLE");

      // too long: the command has taken effect, the extra words pass
      begin
        ring_word words[$];
        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_PLANES)}, K_HEADER);
        add_word(words, 1, 0, 16'h0C02, K_PASS);
        add_word(words, 1, 0, 16'h0000, K_STATUS);
        add_word(words, 1, 0, 16'h1001, K_PASS);
        add_word(words, 1, 0, 16'h2002, K_PASS);
        ring_script(words, -1, -1);
      end
      if (status_seen.size() != 1 || status_seen[0] !== ST_OK)
        fail("a long WRITE PLANES was not answered OK");
      planes_mirror = 16'h0C02;
      drops_expected++;
      wait_ring_cycles(12);
      foreach (taps[k])
        taps[k] = model.ktab[k][20] + k - 2;
      begin
        ring_word words[$];
        add_word(words, 1, 1, {4'(OP_TABLE), 4'h0, 8'd20}, K_HEADER);
        foreach (taps[k])
          add_word(words, 1, 0, 16'(taps[k]) & 16'h3FFF, K_PASS);
        add_word(words, 1, 0, 16'h0000, K_STATUS);
        add_word(words, 1, 0, 16'h3015, K_PASS);
        ring_script(words, -1, -1);
      end
      if (status_seen.size() != 1 || status_seen[0] !== ST_OK)
        fail("a long TABLE was not answered OK");
      else
        model.set_table(20, taps[0], taps[1], taps[2], taps[3]);
      drops_expected++;

      // unknown opcodes
      unknown = '{0, 4, 9, 15};
      foreach (unknown[n]) begin
        for (int w = 0; w < 3; w++)
          body[w] = 16'(rng.next());
        ring_packet(unknown[n], 0, REG_PLANES, body, 1, K_PASS, status, value);
        drops_expected++;
      end
      wait_ring_cycles(12);
      check_registers("after dropped packets");

      // a WRITE cut short by a header of unknown opcode: two dropped packets
      begin
        ring_word words[$];
        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_PLANES)}, K_HEADER);
        add_word(words, 1, 0, 16'h0707, K_PASS);
        add_word(words, 1, 1, {4'd9, 4'h0, 8'(REG_PLANES)}, K_HEADER);
        add_word(words, 1, 0, 16'h1111, K_PASS);
        add_word(words, 1, 0, 16'h0000, K_PASS);
        ring_script(words, -1, -1);
      end
      drops_expected += 2;
      read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after a WRITE cut by an unknown opcode");
      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a WRITE cut by an unknown opcode");

      // two clk-domain commands back to back: the second is BUSY
      wait_ring_cycles(20);
      begin
        ring_word words[$];
        foreach (taps[k])
          taps[k] = model.ktab[k][21];
        add_word(words, 1, 1, {4'(OP_TABLE), 4'h0, 8'd21}, K_HEADER);
        foreach (taps[k])
          add_word(words, 1, 0, 16'(taps[k]) & 16'h3FFF, K_PASS);
        add_word(words, 1, 0, 16'h0000, K_STATUS);
        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_CONTROL)}, K_HEADER);
        add_word(words, 1, 0, 16'h0000, K_PASS);
        add_word(words, 1, 0, 16'h0000, K_STATUS);
        ring_script(words);
        if (status_seen.size() != 2 || status_seen[0] !== ST_OK || status_seen[1] !== ST_BUSY)
          fail($sformatf("TABLE and stop back to back answered %p, expected OK and BUSY", status_seen));
      end
      reg_write(REG_CONTROL, 16'h0, ST_OK, "stop after BUSY");

      // start with seek: five beats without first before the first tile
      for (int n = 0; n < 5; n++)
        samples.push_back(sample_at(inside_coordinate(), inside_coordinate(), 3.0 + n));
      random_tile(samples, rng, 2, 9, 120, 10, 0);
      random_tile(samples, rng, 2, 9, 120, 10, 0);
      random_tile(samples, rng, 2, 9, 120, 10, 0);
      source_load(samples);
      start_run(2, 9);
      wait_clk_cycles(600);
      read_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING | STATUS_READY | STATUS_STOPPING, "STATUS in a run");
      read_expect(REG_CONTROL, 16'h1, 16'h0001, "CONTROL in a run");
      wait_counter(REG_SEEK, 5, 20000.0, "SEEK_COUNT after five beats without first");

      // refused during a run; the table keeps its contents
      foreach (taps[k])
        taps[k] = rng.range(-8192, 8191);
      table_write(7, taps, ST_REFUSED, 0);
      reg_write(REG_CONTROL, 16'h1, ST_REFUSED, "start during a run");
      reg_write(REG_PLANES, 16'h0F00, ST_REFUSED, "PLANES during a run");
      read_expect(REG_PLANES, 16'h0902, 16'hFFFF, "PLANES after a refused write");

      // stop in the middle of a tile; BUSY comes before REFUSED
      wait_tile_samples(20);
      vif.source_pause = 1;
      wait_quiet_source();
      begin
        ring_word words[$];
        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_CONTROL)}, K_HEADER);
        add_word(words, 1, 0, 16'h0000, K_PASS);
        add_word(words, 1, 0, 16'h0000, K_STATUS);
        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_CONTROL)}, K_HEADER);
        add_word(words, 1, 0, 16'h0001, K_PASS);
        add_word(words, 1, 0, 16'h0000, K_STATUS);
        ring_script(words);
        if (status_seen.size() != 2 || status_seen[0] !== ST_OK || status_seen[1] !== ST_BUSY)
          fail($sformatf("stop and start back to back in a run answered %p, expected OK and BUSY", status_seen));
        if (status_seen.size() > 0 && status_seen[0] === ST_OK)
          model.request_stop();
      end
      wait_ring_cycles(20);
      read_expect(REG_STATUS, STATUS_RUNNING | STATUS_STOPPING, STATUS_RUNNING | STATUS_STOPPING | STATUS_READY,
                  "STATUS while stopping");
      vif.source_pause = 0;
      wait_stopped(100000.0, "stop in a tile");
      if (source_queue.size() == 0)
        fail("no tile left after the stop");
      wait_clk_cycles(100);
      check_registers("after a stop in a tile");

      // restart with another range; the waiting tile starts at once
      start_run(6, 14);
      vif.source_pause_after_last = 1;
      begin
        real deadline;
        deadline = $realtime + 50000.0;
        while (!vif.source_pause) begin
          if ($realtime > deadline) begin
            fail("the tile's last beat was not taken within 50000 ns of the restart");
            break;
          end
          wait_clk_cycles(4);
        end
      end
      wait_quiet_source();
      wait_ring_cycles(4);

      // stop between tiles: sample_tready falls at once
      stop_run();
      wait_ring_cycles(30);
      vif.source_pause = 0;
      wait_stopped(100000.0, "stop between tiles");
      wait_clk_cycles(300);
      check_registers("after a stop between tiles");

      start_run(0, 3);
      finish_run(100000.0, "last run of the ring test");
      check_registers("at the end of the ring test");
    endtask

    // ========================================================================
    // reset_clk: rst_n at each phase of a transfer and of a waiting grid beat
    // ========================================================================

    task commands_in_clk_reset();
      logic [15:0] value;
      int          taps[4];
      wait_ring_cycles(15);
      read_expect(REG_STATUS, STATUS_CLK_RESET, STATUS_CLK_RESET | STATUS_RUNNING, "STATUS during rst_n");
      reg_write(REG_CONTROL, 16'h1, ST_CLK_RESET, "start during rst_n");
      foreach (taps[k])
        taps[k] = model.ktab[k][5];
      table_write(5, taps, ST_CLK_RESET, 0);
      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT during rst_n");
      reg_read(REG_LATE, value, ST_CLK_RESET);
      reg_read(REG_PLANES, value, ST_CLK_RESET);
      reg_write(REG_PLANES, 16'h0F00, ST_CLK_RESET, "PLANES during rst_n");
      reg_write(REG_CONTROL, 16'h0, ST_CLK_RESET, "stop during rst_n");
    endtask

    task test_reset_clk();
      grd_kaiser_bessel kaiser;
      real              fractions[4];
      int               resets;
      bit               found;

      kaiser        = new(7.0);
      kernel    = kaiser;
      fractions = '{0.1, 0.4, 0.6, 0.9};
      set_watchdog(200000.0, 3000);
      power_on(kernel, 1);

      // The first reset comes while that start is still in flight, and the
      // second long one with nothing in flight
      start_run(0, 15);
      for (int kind = 0; kind < 5; kind++) begin
        for (int f = 0; f < 4; f++) begin
          int first_plane;

          if (source_queue.size() < 200)
            add_random_tiles(0, 15, 3, 120, 0, 0);

          // the phase at which rst_n falls
          vif.sink_mode = (kind == 3) ? SINK_STALL : SINK_ALWAYS;
          if (kind == 2) begin
            vif.source_pause = 1;
            wait_quiet_source();
            wait_clk_cycles(5);
          end
          wait_for_port(kind, 20000, found);
          if (!found) begin
            fail($sformatf("reset case %0d: port condition never seen", kind));
            continue;
          end
          #(fractions[f] * clk_period - 0.01 * clk_period);
          vif.rst_n = 0;
          resets++;
          note($sformatf("rst_n falls, case %0d, %0.1f of a cycle after the edge", kind, fractions[f]));

          if (f == 0 && (kind == 0 || kind == 3))
            commands_in_clk_reset();
          else
            #(25.0);

          // a sample beat and grid_tready wait in the first cycle after release
          vif.sink_mode = SINK_ALWAYS;
          vif.source_pause = 0;
          @(posedge vif.clk);
          #(fractions[(f + kind) % 4] * clk_period);
          vif.rst_n = 1;

          wait_status(STATUS_READY | STATUS_CLK_RESET | STATUS_RUNNING, STATUS_READY, 20000.0, "ready after rst_n");
          check_registers("after rst_n", 0);

          // the rest of the old tile is still offered; the engine seeks
          first_plane = (resets % 3) * 2;
          start_run(first_plane, first_plane + 11);
          wait_clk_cycles(400);
          begin
            real deadline;
            deadline = $realtime + 20000.0;
            while (model.seeking) begin
              if ($realtime > deadline) begin
                fail("the engine still sought a first beat 20000 ns after a start behind rst_n");
                break;
              end
              wait_clk_cycles(8);
            end
          end
          wait_counter(REG_SEEK, model.seek_count, 20000.0, "SEEK_COUNT after a start behind rst_n");
          if (kind == 0 && f == 1)
            note($sformatf("%0d beats discarded while seeking", model.seek_count));
          wait_clk_cycles(rng.range(200, 1500));
        end
      end
      finish_run(200000.0, "reset_clk");
      check_registers("at the end of reset_clk");
      if (model.beats_after_reset < 32 * 5)
        fail($sformatf("only %0d beats carried grid_tuser[9]", model.beats_after_reset));
      table_cut_by_reset();
    endtask

    // ========================================================================
    // reset_ring: ring_rst_n released and asserted at every word of a packet
    // ========================================================================

    // Words of one packet; after a decoder restart only the header is changed
    function void packet_words(ref ring_word words[$], input int opcode, input int hop, input int address,
                               input logic [15:0] body[8], input int count, input bit decoded,
                               input int from = 0, input int upto = 99);
      ring_word word;
      for (int n = 0; n <= count + 1; n++) begin
        if (n < from || n > upto)
          continue;
        word.valid = 1;
        word.first = (n == 0);
        if (n == 0) begin
          word.data = {opcode[3:0], hop[3:0], address[7:0]};
          word.kind = K_HEADER;
        end else if (n <= count) begin
          word.data = body[n - 1];
          word.kind = (decoded && hop == 0 && opcode == OP_READ) ? K_READ : K_PASS;
        end else begin
          word.data = 16'h0;
          word.kind = (decoded && hop == 0) ? K_STATUS : K_PASS;
        end
        words.push_back(word);
      end
    endfunction

    function void idle_words(ref ring_word words[$], input int count);
      ring_word word;
      word.valid = 0;
      word.first = 0;
      word.data  = 16'h0;
      word.kind  = K_IDLE;
      repeat (count)
        words.push_back(word);
    endfunction

    task ring_reset_hold();
      @(posedge vif.ring_clk);
      #3;
      vif.ring_rst_n = 0;
      wait_ring_cycles(6);
      planes_mirror  = 16'h0;
      drops_expected = 0;
    endtask

    // Three packet kinds for the release positions; data words look like headers
    function int scenario_packet(int which, bit running, ref logic [15:0] body[8], output int opcode,
                                 output int address, output logic [15:0] answer);
      body = '{default: 16'h0};
      case (which)
        0: begin
          opcode  = OP_WRITE;
          address = running ? REG_CONTROL : REG_PLANES;
          body[0] = running ? 16'h1001 : 16'h1001;
          answer  = running ? ST_REFUSED : ST_OK;
          return 1;
        end
        1: begin
          opcode  = OP_TABLE;
          address = 9;
          body[0] = 16'h3009;
          body[1] = 16'h1001;
          body[2] = 16'h2002;
          body[3] = 16'h3001;
          answer  = running ? ST_REFUSED : ST_OK;
          return 4;
        end
        default: begin
          opcode  = OP_READ;
          address = running ? REG_STATUS : REG_PLANES;
          body[0] = 16'h2001;
          answer  = ST_OK;
          return 1;
        end
      endcase
    endfunction

    task release_scenarios(bit running);
      logic [15:0] body[8];
      logic [15:0] answer;
      int          opcode;
      int          address;
      int          count;
      for (int which = 0; which < 3; which++) begin
        count = scenario_packet(which, running, body, opcode, address, answer);
        for (int k = 0; k <= count + 1; k++) begin
          ring_word words[$];
          ring_reset_hold();
          idle_words(words, 3);
          packet_words(words, opcode, 0, address, body, count, k == 0);
          idle_words(words, 2);
          ring_script(words, k, -1);

          // a clk-domain command may be BUSY until the ring's view of the clk
          // domain has been refreshed after ring_rst_n
          if (k == 0) begin
            if (status_seen.size() != 1 ||
                !(status_seen[0] === answer || (status_seen[0] === ST_BUSY && (opcode == OP_TABLE ||
                                                (opcode == OP_WRITE && address == REG_CONTROL)))))
              fail($sformatf("packet %0d right after ring_rst_n: status %p, expected %04h", which, status_seen, answer));
            else if (status_seen[0] === ST_BUSY)
              note($sformatf("packet %0d right after ring_rst_n answered BUSY", which));
            else if (opcode == OP_WRITE && address == REG_PLANES)
              planes_mirror = body[0];
            else if (opcode == OP_TABLE && answer == ST_OK)
              model.set_table(9, body[0], body[1], body[2], body[3]);
            if (opcode == OP_READ && address == REG_PLANES && (read_seen.size() != 1 || read_seen[0] !== 16'h0))
              fail("READ PLANES right after ring_rst_n did not return 0");
          end else if (status_seen.size() != 0) begin
            fail($sformatf("packet %0d cut at word %0d by ring_rst_n was answered", which, k));
          end
          wait_ring_cycles(12);
          read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after a ring reset");
          read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after a ring reset");
        end
      end
    endtask

    task test_reset_ring();
      grd_kaiser_bessel kaiser;
      logic [15:0]      body[8];
      logic [15:0]      answer;
      logic [15:0]      value;
      logic [15:0]      taken;
      int               opcode;
      int               address;
      int               count;

      kaiser     = new(7.0);
      kernel = kaiser;
      set_watchdog(150000.0, 2500);
      power_on(kernel, 1);

      // stopped: release at every word of WRITE PLANES, TABLE and READ
      release_scenarios(0);

      // running from here on; the clk domain keeps its tile and its output
      reg_write(REG_PLANES, 16'h0F00, ST_OK, "PLANES for the run");
      taken = planes_mirror;
      start_run(0, 15);
      add_random_tiles(0, 15, 8, 200, 15, 2);
      release_scenarios(1);
      read_expect(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING | STATUS_READY, "STATUS after ring resets in a run");

      // assertion in the middle of a packet
      for (int which = 0; which < 3; which++) begin
        count = scenario_packet(which, 1, body, opcode, address, answer);
        for (int a = 1; a <= count + 1; a++) begin
          ring_word words[$];
          packet_words(words, opcode, 0, address, body, count, 1, 0, a - 1);
          for (int n = a; n <= count + 1; n++) begin
            ring_word word;
            word.valid = 1;
            word.first = 0;
            word.data  = (n <= count) ? body[n - 1] : 16'h0;
            word.kind  = K_ANY;
            words.push_back(word);
          end
          idle_words(words, 6);
          ring_script(words, -1, a - 1);
          planes_mirror  = 16'h0;
          drops_expected = 0;
          wait_ring_cycles(2);
          #3;
          vif.ring_rst_n = 1;
          wait_ring_cycles(5);
          read_expect(REG_DROP, 16'h0, 16'hFFFF, "DROP_COUNT after a ring reset in a packet");
        end
      end

      // upstream released in a packet: its tail arrives without a first word.
      // After a packet for this engine the tail is too long; after a packet
      // for another engine it is not checked.
      for (int which = 0; which < 3; which++) begin
        count = scenario_packet(which, 1, body, opcode, address, answer);
        for (int j = 1; j <= count + 1; j++) begin
          ring_word    words[$];
          logic [15:0] other[8];
          logic [15:0] status;
          if (j % 2 == 1) begin
            read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES before a packet tail");
            drops_expected++;
          end else begin
            other = '{default: 16'h1001};
            ring_packet(OP_WRITE, 3, REG_PLANES, other, 1, K_PASS, status, value);
          end
          packet_words(words, opcode, 0, address, body, count, 0, j);
          idle_words(words, 2);
          ring_script(words, -1, -1);
          if (status_seen.size() != 0)
            fail("a packet tail without its header was answered");
        end
      end
      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after packet tails");
      read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after packet tails");

      // upstream reset cut a packet: the next header makes it too short
      for (int which = 0; which < 3; which++) begin
        count = scenario_packet(which, 1, body, opcode, address, answer);
        for (int i = 1; i <= count + 1; i++) begin
          ring_word words[$];
          packet_words(words, opcode, 0, address, body, count, 0, 0, i - 1);
          foreach (words[n])
            if (opcode == OP_READ && n > 0)
              words[n].kind = K_ANY;
          idle_words(words, 6);
          ring_script(words, -1, -1);
          drops_expected++;
          read_expect(REG_PLANES, planes_mirror, 16'hFFFF, "PLANES after a cut packet");
        end
      end
      read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF, "DROP_COUNT after cut packets");

      // a stop in flight when ring_rst_n comes: done completely or not at all.
      // It needs an open tile of more than ten samples. At a short clk period
      // the clk domain can have taken every queued sample during the cases
      // above, so two more tiles are queued while fewer than 200 samples wait.
      note($sformatf("%0d samples queued before the stop in flight", source_queue.size()));
      if (source_queue.size() < 200)
        add_random_tiles(0, 15, 2, 200, 15, 2);
      wait_tile_samples(10);
      vif.source_pause = 1;
      wait_quiet_source();
      begin
        ring_word words[$];
        body    = '{default: 16'h0};
        packet_words(words, OP_WRITE, 0, REG_CONTROL, body, 1, 1);
        idle_words(words, 6);
        ring_script(words, -1, 3);
      end
      wait_ring_cycles(3);
      #3;
      vif.ring_rst_n     = 1;
      planes_mirror  = 16'h0;
      drops_expected = 0;
      wait_ring_cycles(5);
      wait_ring_cycles(20);
      read_status(value);
      note($sformatf("stop in flight at ring_rst_n: STATUS %04h afterwards", value));
      if (value[1])
        model.request_stop();
      else
        stop_run();
      vif.source_pause = 0;
      wait_planes_out(100000.0, "reset_ring");
      wait_stopped(100000.0, "reset_ring");

      // a start in flight when ring_rst_n comes; samples taken meanwhile wait
      // for the outcome
      reg_write(REG_PLANES, 16'h0A02, ST_OK, "PLANES before a start in flight");
      taken = planes_mirror;
      source_withdraw();
      vif.start_window = 1;
      begin
        ring_word words[$];
        body    = '{default: 16'h0};
        body[0] = 16'h0001;
        packet_words(words, OP_WRITE, 0, REG_CONTROL, body, 1, 1);
        words[2].kind = K_ANY;
        idle_words(words, 6);
        ring_script(words, -1, 3);
      end
      wait_ring_cycles(3);
      #3;
      vif.ring_rst_n = 1;
      drops_expected = 0;
      wait_ring_cycles(25);
      read_status(value);
      note($sformatf("start in flight at ring_rst_n: STATUS %04h afterwards", value));
      planes_mirror = taken;
      if (value[0]) begin
        resolve_start(ST_OK);
        planes_mirror = 16'h0;
      end else begin
        resolve_start(ST_REFUSED);
        planes_mirror = 16'h0;
        start_run(2, 10);
      end
      add_random_tiles(2, 10, 2, 100, 0, 0);
      vif.source_pause = 0;
      finish_run(200000.0, "reset_ring, last run");
      check_registers("at the end of reset_ring");
    endtask

    // ========================================================================
    // reset_clk, continued: a TABLE write cut by rst_n; a stop against sample_tlast
    // ========================================================================

    localparam int PROBE_PHASE = 37;

    // Returns just after the ring_clk edge that drives the next status word
    // onto ring_in; the engine takes it one ring_clk cycle later
    task wait_status_driven();
      wait_word_driven(K_STATUS, 100, "status word");
    endtask

    // Sub-phase 0 on one axis at a time, so each grid column or row carries one tap of the phase
    function void probe_samples(ref grd_sample samples[$]);
      samples.push_back(make_sample((5 << 8) | (PROBE_PHASE << 2), 7 << 8, 2 << 8, 30000, -29000));
      samples.push_back(make_sample(9 << 8, (6 << 8) | (PROBE_PHASE << 2), 2 << 8, -27000, 31000));
      close_tile(samples, 0);
    endfunction

    function void probe_taps(int taps[4]);
      model.set_table(PROBE_PHASE, taps[0], taps[1], taps[2], taps[3]);
    endfunction

    // One probe tile, already queued at the source; returns the grid mismatches
    task table_probe(output int misses);
      probe_misses   = 0;
      probe_first    = "";
      vif.grid_probe = 1;
      start_run(1, 4);
      finish_run(20000.0, "table probe");
      vif.grid_probe = 0;
      misses         = probe_misses;
    endtask

    // The rst_n sweep with the edge that takes the TABLE status word steered
    // to ring_phase ns after clk in every step; took_new carries the outcome
    // of the last step from one phase to the next. rst_n falls a number of
    // clk cycles from that edge, so the sweep spans the same clk cycles at
    // any clk period.
    task table_cut_sweep(inout bit took_new, input real ring_phase);
      grd_sample        probe[$];
      logic [15:0]      body[8];
      logic [15:0]      status;
      logic [15:0]      data;
      int               old_taps[4];
      int               new_taps[4];
      int               misses;
      int               outcomes[2];
      string            switches;
      bit               was_new;
      bit               backwards;

      set_watchdog(200000.0, 3000);
      measure_clocks();

      // from shortly before the edge that takes the status word to well after it
      for (int step = 0; step < 16; step++) begin
        real cycles;
        real offset;
        real seen;
        cycles = -2.75 + 0.5 * step;
        offset = cycles * clk_measured;

        // new taps differ from the held ones in all four
        body = '{default: 16'h0};
        foreach (old_taps[k]) begin
          old_taps[k] = model.ktab[k][PROBE_PHASE];
          new_taps[k] = (old_taps[k] >= 0) ? old_taps[k] - 2049 : old_taps[k] + 2049;
          body[k]     = 16'(new_taps[k]) & 16'h3FFF;
        end

        // rst_n falls offset ns from the edge that takes the status word,
        // which the header's cycle steers: header, four taps, status word
        vif.sink_mode = SINK_ALWAYS;
        fork
          ring_packet(OP_TABLE, 0, PROBE_PHASE, body, 4, K_STATUS, status, data);
          begin
            steer_status_edge(ring_phase, 6);
            wait_status_driven();
            seen = status_edge_phase();
            #(ring_measured - 0.1 + offset);
            vif.rst_n = 0;
          end
        join
        check_sweep_edge(seen, ring_phase, $sformatf("TABLE cut by rst_n at %0.2f cycles", cycles));
        if (status !== ST_OK)
          fail($sformatf("TABLE cut by rst_n at %0.2f ns from its status word answered %04h, expected %04h", offset,
                         status, ST_OK));
        table_write(PROBE_PHASE, new_taps, ST_CLK_RESET, 0);

        // rst_n rises while a TABLE passes, the probe tile is offered and grid_tready is high
        probe.delete();
        probe_samples(probe);
        source_load(probe);
        fork
          ring_packet(OP_TABLE, 0, PROBE_PHASE, body, 4, K_STATUS, status, data);
          begin
            @(posedge vif.ring_clk);
            @(posedge vif.ring_clk);
            #3;
            vif.rst_n = 1;
          end
        join
        if (status !== ST_BUSY)
          fail($sformatf("TABLE passing as rst_n rises answered %04h, expected %04h", status, ST_BUSY));

        // the outcome of the last step first, then the other one, which must match exactly
        probe_taps(took_new ? new_taps : old_taps);
        table_probe(misses);
        if (misses > 0) begin
          took_new = !took_new;
          probe_taps(took_new ? new_taps : old_taps);
          probe.delete();
          probe_samples(probe);
          source_load(probe);
          table_probe(misses);
          if (misses > 0)
            fail({$sformatf("phase %0d holds neither its old taps nor all four new ones after rst_n at %0.2f ns, ",
                            PROBE_PHASE, offset), $sformatf("%0d beats differ, first %s", misses, probe_first)});
        end
        if (step > 0 && was_new && !took_new)
          backwards = 1;
        if (step > 0 && took_new != was_new)
          switches = {switches, (switches == "") ? "" : ",", $sformatf(" between %0.2f and %0.2f cycles", cycles - 0.5,
                                                                        cycles)};
        was_new = took_new;
        outcomes[took_new]++;
        note({$sformatf("rst_n at %0.2f cycles (%0.3f ns) from the TABLE status word, taken %0.3f ns after clk: ",
                        cycles, offset, seen),
              $sformatf("phase %0d holds its %s taps", PROBE_PHASE, took_new ? "new" : "old")});
      end
      note({$sformatf("ring_clk %0.3f ns after clk: the rst_n sweep left the old taps %0d times and wrote the new ",
                      ring_phase, outcomes[0]),
            $sformatf("ones %0d times, switching%s", outcomes[1], (switches == "") ? " nowhere" : switches)});
      if (outcomes[0] == 0 || outcomes[1] == 0)
        fail({$sformatf("ring_clk %0.3f ns after clk: the rst_n sweep left the old taps %0d times and wrote the new ",
                        ring_phase, outcomes[0]),
              $sformatf("ones %0d times; both must be seen", outcomes[1])});

      // A later rst_n can only let the write through, so the outcome switches once
      if (backwards)
        fail($sformatf("ring_clk %0.3f ns after clk: the old taps came back at a later rst_n, switching%s", ring_phase,
                       switches));
    endtask

    // The sweep at the bench's own ring_clk phase, then at three more; each
    // phase is set first and then steered at every step
    task table_cut_by_reset();
      real phases[3];
      real own;
      bit  took_new;

      own_sweep_phase(own);
      sweep_phases(phases);
      took_new = 1;
      table_cut_sweep(took_new, own);
      foreach (phases[n]) begin
        set_ring_phase(phases[n]);
        table_cut_sweep(took_new, phases[n]);
      end

      // every other phase kept its contents
      add_random_tiles(0, 15, 2, 200, 0, 0);
      start_run(0, 15);
      finish_run(200000.0, "TABLE cut by rst_n, last run");
      check_registers("after the TABLE cut by rst_n");
    endtask

    // Follows the held-back sample_tlast beat: gap is the number of cycles
    // from its transfer to the fall of sample_tready, 0 if never seen. Then
    // sample_tready must stay low until the model has no plane left.
    task watch_tlast(output int gap);
      int cycles;
      gap    = 0;
      cycles = 0;
      forever begin
        @(posedge vif.clk);
        #(0.01 * clk_period);
        if (vif.sample_tvalid === 1'b1 && vif.sample_tready === 1'b1 && vif.sample_tlast === 1'b1)
          break;
        if (++cycles > 400) begin
          fail("held-back sample_tlast beat was never taken");
          return;
        end
      end
      do begin
        @(posedge vif.clk);
        #(0.01 * clk_period);
        gap++;
        if (gap > 100) begin
          fail("sample_tready did not fall within 100 cycles of the tlast beat and the stop");
          return;
        end
      end while (vif.sample_tready !== 1'b0);
      cycles = 0;
      for (int waited = 0; model.running() || cycles < 200; waited++) begin
        if (waited > 20000) begin
          fail("the model still had planes due 20000 cycles after the stop at sample_tlast");
          return;
        end
        @(posedge vif.clk);
        #(0.01 * clk_period);
        if (!model.running())
          cycles++;
        if (vif.sample_tready !== 1'b0) begin
          fail($sformatf("sample_tready rose again after the stop at sample_tlast (%b)", vif.sample_tready));
          return;
        end
      end
    endtask

    // A stop swept in clk cycles across a held-back sample_tlast beat, with
    // the edge that takes the stop's status word steered to ring_phase ns
    // after clk in every case. The offsets count clk cycles from the edge
    // that drives the status word, so the window follows the clk cycles in a
    // ring cycle: six either side of their nearest whole number, 4 to 16 at
    // 10 and 6 to 18 at 12.
    task stop_tlast_sweep_at(real ring_phase);
      logic [15:0] body[8];
      logic [15:0] status;
      logic [15:0] data;
      int          gaps[$];
      string       listed;
      bit          crossed;
      bit          steady;
      int          crossing;
      int          short_gap;
      int          first_delay;
      int          last_delay;

      measure_clocks();
      first_delay = $rtoi($floor(ring_measured / clk_measured + 0.5)) - 6;
      last_delay  = first_delay + 12;
      if (first_delay < 1)
        fail($sformatf("the stop sweep's window would start at offset %0d", first_delay));
      body      = '{default: 16'h0};
      short_gap = 1;
      for (int delay = first_delay; delay <= last_delay; delay++) begin
        grd_sample samples[$];
        grd_sample held;
        int        gap;
        real       seen;
        for (int n = 0; n < 4; n++)
          samples.push_back(sample_at(inside_coordinate(), inside_coordinate(), 1.0 + 0.2 * n));
        close_tile(samples, 0);
        held = samples.pop_back();
        source_load(samples);
        start_run(0, 2);
        wait_source_empty(20000.0, "tile before a held-back tlast");
        vif.source_pause = 1;
        source_queue.push_back(held);

        // past the BUSY time that the start leaves
        wait_ring_cycles(20);

        fork
          begin
            ring_packet(OP_WRITE, 0, REG_CONTROL, body, 1, K_STATUS, status, data);
            if (status !== ST_OK)
              fail($sformatf("stop against a held-back tlast answered %04h, expected %04h", status, ST_OK));
            else
              model.request_stop();
          end
          begin
            steer_status_edge(ring_phase, 3);
            wait_status_driven();
            seen = status_edge_phase();
            repeat (delay)
              @(posedge vif.clk);
            vif.source_pause = 0;
          end
          watch_tlast(gap);
        join
        check_sweep_edge(seen, ring_phase, $sformatf("stop at sample_tlast, offset %0d", delay));
        note($sformatf("stop at sample_tlast, offset %0d: status word taken %0.3f ns after clk, %0d cycles from the tlast beat to the fall of sample_tready",
                       delay, seen, gap));
        wait_planes_out(20000.0, "stop at sample_tlast");
        wait_stopped(20000.0, "stop at sample_tlast");
        if (vif.sample_tready !== 1'b0)
          fail("sample_tready high after a stop at sample_tlast");
        gaps.push_back(gap);
      end

      // A stop taken by the tlast cycle gives the short gap and a later one a
      // longer gap; adjacent offsets must show both, and the short gap holds
      // for every later offset
      listed  = "";
      crossed = 0;
      steady  = 1;
      foreach (gaps[n]) begin
        listed = {listed, $sformatf(" %0d", gaps[n])};
        if (crossed && gaps[n] != short_gap)
          steady = 0;
        if (n > 0 && gaps[n - 1] > short_gap && gaps[n] == short_gap && !crossed) begin
          crossed  = 1;
          crossing = first_delay + n;
        end
      end
      note({$sformatf("ring_clk %0.3f ns after clk, stop at sample_tlast: cycles from the tlast beat to the fall ",
                      ring_phase),
            $sformatf("of sample_tready, offsets %0d to %0d:%s", first_delay, last_delay, listed),
            crossed ? $sformatf(", same cycle at offset %0d, %0d offsets before it and %0d after", crossing,
                                crossing - first_delay, last_delay - crossing) : ""});
      if (!crossed)
        fail({$sformatf("ring_clk %0.3f ns after clk: the stop sweep never saw a longer gap next to the short ",
                        ring_phase),
              $sformatf("gap (%0d):%s", short_gap, listed)});
      else if (!steady)
        fail({$sformatf("ring_clk %0.3f ns after clk: a stop taken before the tlast beat left a gap other than the ",
                        ring_phase),
              $sformatf("short gap (%0d):%s", short_gap, listed)});
      check_registers("after the stop at sample_tlast");
    endtask

    // The sweep at the bench's own ring_clk phase, then at three more; each
    // phase is set first and then steered in every case
    task stop_tlast_sweep();
      real phases[3];
      real own;

      own_sweep_phase(own);
      sweep_phases(phases);
      stop_tlast_sweep_at(own);
      foreach (phases[n]) begin
        set_ring_phase(phases[n]);
        stop_tlast_sweep_at(phases[n]);
      end
    endtask

    // ========================================================================
    // random: tiles, coordinates, plane ranges, backpressure and ring traffic
    // ========================================================================

    task test_random();
      grd_kaiser_bessel kaiser;
      grd_windowed_sinc sinc;
      int               total;

      if (rng.chance(50)) begin
        kaiser     = new(5.0 + 5.0 * rng.unit());
        kernel = kaiser;
      end else begin
        sinc     = new(3.0 + 3.0 * rng.unit(), 0.6 + 0.35 * rng.unit());
        kernel = sinc;
      end
      ring_gap_percent = rng.range(0, 30);
      withdraw_percent = rng.range(0, 4);
      table_spacing    = 0;
      set_watchdog(300000.0, 2500 * 2);
      power_on(kernel, rng.chance(50));
      note($sformatf("random: packet gaps %0d%%, withdrawn beats %0d%%", ring_gap_percent, withdraw_percent));

      for (int run = 0; run < 3; run++) begin
        grd_sample samples[$];
        int        first_plane;
        int        last_plane;
        first_plane = rng.range(0, 250);
        last_plane  = first_plane + rng.range(0, 15);
        if (last_plane > 255)
          last_plane = 255;
        if (run == 1 && rng.chance(30) && first_plane >= 5)
          last_plane = first_plane - rng.range(1, 5);
        repeat (rng.range(0, 3))
          samples.push_back(sample_at(20.0 * rng.unit(), 20.0 * rng.unit(), first_plane + 3.0 * rng.unit()));
        repeat (rng.range(2, 4))
          random_tile(samples, rng, first_plane, last_plane, rng.range(20, 250), 20, 8);
        total += samples.size();
        source_load(samples);
        start_run(first_plane, last_plane);
        fork
          sink_shuffle(200, 2000);
          ring_traffic();
        join_none
        wait_source_empty(300000.0, "random");
        stop_background();
        stop_run();
        wait_planes_out(100000.0, "random");
        wait_stopped(100000.0, "random");
        check_registers($sformatf("after random run %0d", run));
      end
      note($sformatf("random: %0d samples, %0d withdrawn beats", total, withdrawals));
    endtask

    // ========================================================================
    // counters: LATE_COUNT, SEEK_COUNT and DROP_COUNT saturate at 0xFFFF
    // ========================================================================

    task test_counters();
      grd_kaiser_bessel kaiser;
      grd_sample        samples[$];
      int               start;

      kaiser = new(7.0);
      kernel = kaiser;
      set_watchdog(1000000.0, 0);
      power_on(kernel, 1);

      // beats without first ahead of a tile whose samples are all five planes late
      repeat (COUNT_MAX + 3)
        samples.push_back(sample_at(inside_coordinate(), inside_coordinate(), 2.0));
      start = samples.size();
      samples.push_back(make_sample(to_fixed(inside_coordinate()), to_fixed(inside_coordinate()), 16 * 256,
                                    rng.range(-32768, 32767), rng.range(-32768, 32767)));
      repeat (COUNT_MAX + 3)
        samples.push_back(make_sample(to_fixed(inside_coordinate()), to_fixed(inside_coordinate()), 11 * 256 + 255,
                                      rng.range(-32768, 32767), rng.range(-32768, 32767)));
      close_tile(samples, start);
      start_run(0, 20);
      source_load(samples);
      wait_source_empty(800000.0, "saturating tile");
      if (model.seek_count != COUNT_MAX || model.late_count != COUNT_MAX)
        fail($sformatf("model counts %0d beats sought and %0d late, expected %0d", model.seek_count,
                       model.late_count, COUNT_MAX));
      wait_counter(REG_SEEK, COUNT_MAX, 20000.0, "SEEK_COUNT after 65,538 beats without first");
      wait_counter(REG_LATE, COUNT_MAX, 20000.0, "LATE_COUNT after 65,538 late samples");
      finish_run(100000.0, "saturating tile");
      check_registers("after the saturating run");

      // unknown opcodes up to 0xFFFC, then WRITEs cut by one more (two drops each)
      vif.ring_fast = 1;
      begin
        ring_word words[$];
        repeat (COUNT_MAX - 3)
          add_word(words, 1, 1, {4'd9, 4'h0, 8'(REG_PLANES)}, K_HEADER);
        ring_script(words, -1, -1);
      end
      vif.ring_fast = 0;
      drops_expected = COUNT_MAX - 3;
      read_expect(REG_DROP, 16'hFFFC, 16'hFFFF, "DROP_COUNT after 65,532 unknown opcodes");
      for (int round = 0; round < 3; round++) begin
        ring_word words[$];
        add_word(words, 1, 1, {4'(OP_WRITE), 4'h0, 8'(REG_PLANES)}, K_HEADER);
        add_word(words, 1, 0, 16'h0707, K_PASS);
        add_word(words, 1, 1, {4'd9, 4'h0, 8'(REG_PLANES)}, K_HEADER);
        ring_script(words, -1, -1);
        drops_expected = (drops_expected + 2 > COUNT_MAX) ? COUNT_MAX : drops_expected + 2;
        read_expect(REG_DROP, 16'(drops_expected), 16'hFFFF,
                    $sformatf("DROP_COUNT after WRITE cut by an unknown opcode %0d near saturation", round));
      end
      check_registers("at the end of the counters run");
    endtask

    // ========================================================================
    // table_check: an asymmetric kernel must fail the phase-63 check
    // ========================================================================

    task test_table_check();
      grd_kaiser_bessel kaiser;
      grd_skewed_kernel skewed;
      kaiser     = new(7.0);
      skewed = new(kaiser);
      kernel = skewed;
      set_watchdog(60000.0, 0);
      power_on(kernel, 0);
    endtask

  endclass

endpackage
