// ============================================================================
// grd_tb.sv - self-checking top-level testbench of grd_engine
// ============================================================================

`timescale 1ns/1ps

module grd_tb;

  import grd_model_pkg::*;
  import grd_env_pkg::*;

  localparam int STALL_LIMIT = 6000;

  // ring_in word classes by the state of ring_rst_n
  localparam int W_NORMAL = 0;
  localparam int W_UNSURE = 1;
  localparam int W_DROP   = 2;

  grd_tb_if tbif ();

  grd_engine dut (
    .clk            (tbif.clk),
    .rst_n          (tbif.rst_n),
    .sample_tvalid  (tbif.sample_tvalid),
    .sample_tready  (tbif.sample_tready),
    .sample_tlast   (tbif.sample_tlast),
    .sample_tdata   (tbif.sample_tdata),
    .grid_tvalid    (tbif.grid_tvalid),
    .grid_tready    (tbif.grid_tready),
    .grid_tlast     (tbif.grid_tlast),
    .grid_tdata     (tbif.grid_tdata),
    .grid_tuser     (tbif.grid_tuser),
    .ring_clk       (tbif.ring_clk),
    .ring_rst_n     (tbif.ring_rst_n),
    .ring_in_valid  (tbif.ring_in_valid),
    .ring_in_first  (tbif.ring_in_first),
    .ring_in_data   (tbif.ring_in_data),
    .ring_out_valid (tbif.ring_out_valid),
    .ring_out_first (tbif.ring_out_first),
    .ring_out_data  (tbif.ring_out_data),
    .scan_en        (tbif.scan_en),
    .scan_in        (tbif.scan_in),
    .scan_out       (tbif.scan_out)
  );

  assign tbif.scan_en = 1'b0;
  assign tbif.scan_in = 8'h00;

  grd_env      env;
  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         clk_period  = 1.0;
  real         ring_period = 10.0;
  real         ring_phase  = 3.3;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    tbif.clk = 0;
    forever #(clk_period / 2.0) tbif.clk = ~tbif.clk;
  end

  // ring_clk runs at an odd phase to clk; random seeds also let it drift
  initial begin
    int unsigned value;
    tbif.ring_clk = 0;
    if ($value$plusargs("seed=%d", value)) begin
      ring_phase  = 3.3 + (value % 7) * 1.13;
      ring_period = 10.0 + 0.013 * (value % 3);
    end
    #(ring_phase);

    // The counters run floods the ring for a while at 1 ns. A stretch set by
    // a test lengthens one low phase, which moves ring_clk against clk.
    forever begin
      real stretch;
      tbif.ring_clk = 1;
      #((tbif.ring_fast ? 1.0 : ring_period) / 2.0);
      tbif.ring_clk = 0;
      stretch           = tbif.ring_stretch;
      tbif.ring_stretch = 0.0;
      #((tbif.ring_fast ? 1.0 : ring_period) / 2.0 + stretch);
    end
  end

  // ==========================================================================
  // Sample source, grid sink and clk-side checks
  // ==========================================================================

  int           rst_low_edges;
  bit           rst_low_before;
  bit           x_check_clk;
  bit           reset_applied;
  bit           grid_wait;
  longint       last_progress_cycle;
  logic [511:0] held_data;
  logic         held_last;
  logic [9:0]   held_user;

  always @(posedge tbif.clk) begin
    string message;
    bit    grid_take;
    bit    cut;

    if (env != null) begin
      env.cycle++;
      if (tbif.rst_n !== 1'b1)
        rst_low_edges++;
      else
        rst_low_edges = 0;
      if (tbif.rst_n === 1'b1 && reset_applied)
        x_check_clk = 1;
      if (rst_low_edges > RESET_EDGES)
        reset_applied = 1;
      cut = (tbif.rst_n !== 1'b1) || rst_low_before;

      // no unknown control output after reset
      if (x_check_clk) begin
        if ($isunknown(tbif.sample_tready))
          env.fail("sample_tready is unknown");
        if ($isunknown(tbif.grid_tvalid))
          env.fail("grid_tvalid is unknown");
        if (tbif.grid_tvalid === 1'b1 && $isunknown({tbif.grid_tlast, tbif.grid_tuser, tbif.grid_tdata}))
          env.fail("grid beat has unknown bits");
      end

      // ports closed while the clk domain is in reset
      if (rst_low_edges > RESET_EDGES) begin
        if (tbif.sample_tready !== 1'b0)
          env.fail($sformatf("sample_tready is %b at edge %0d of rst_n low", tbif.sample_tready, rst_low_edges));
        if (tbif.grid_tvalid !== 1'b0)
          env.fail($sformatf("grid_tvalid is %b at edge %0d of rst_n low", tbif.grid_tvalid, rst_low_edges));
      end

      // grid stream: AXI4-Stream hold rule and every beat against the model
      if (grid_wait && !cut) begin
        if (tbif.grid_tvalid !== 1'b1)
          env.fail("grid_tvalid fell before its beat transferred");
        else if (tbif.grid_tdata !== held_data || tbif.grid_tlast !== held_last || tbif.grid_tuser !== held_user)
          env.fail("grid beat changed while grid_tready was low");
      end
      // Outputs are judged only once the first reset has acted, since a
      // netlist starts from random state
      grid_take = reset_applied && (tbif.grid_tvalid === 1'b1) && (tbif.grid_tready === 1'b1);
      if (grid_take) begin
        message = env.model.check_beat(tbif.grid_tdata, tbif.grid_tlast, tbif.grid_tuser);
        if (message != "" && tbif.grid_probe) begin
          if (env.probe_misses == 0)
            env.probe_first = message;
          env.probe_misses++;
        end else if (message != "") begin
          env.fail({"grid beat ", message});
        end
        env.grid_beats++;
        env.last_beat_cycle = env.cycle;
        last_progress_cycle = env.cycle;
      end else if (reset_applied && tbif.grid_tvalid === 1'b1 && rst_low_edges <= RESET_EDGES && !env.model.beat_due()) begin
        env.fail("grid_tvalid is high with no passed plane due");
      end
      grid_wait = reset_applied && (tbif.grid_tvalid === 1'b1) && (tbif.grid_tready !== 1'b1);
      held_data = tbif.grid_tdata;
      held_last = tbif.grid_tlast;
      held_user = tbif.grid_tuser;

      // sample stream
      if (tbif.sample_tvalid === 1'b1 && tbif.sample_tready === 1'b1) begin
        if (!env.source_offer || env.source_queue.size() == 0) begin
          env.fail("sample transfer with no beat offered");
        end else begin
          if (!env.model.input_open && tbif.start_window) begin
            env.start_held.push_back({tbif.sample_tlast, tbif.sample_tdata});
          end else begin
            message = env.model.accept(tbif.sample_tdata, tbif.sample_tlast);
            if (message != "")
              env.fail(message);
          end
          env.samples_accepted++;
          if (env.first_accept_cycle < 0)
            env.first_accept_cycle = env.cycle;
          last_progress_cycle = env.cycle;
          if (env.source_queue[0].last && tbif.source_pause_after_last) begin
            tbif.source_pause            = 1;
            tbif.source_pause_after_last = 0;
          end
          void'(env.source_queue.pop_front());
          env.source_offer      = 0;
          env.source_gap_loaded = 0;
        end
      end

      // the model follows rst_n once transfers can no longer complete
      if (rst_low_edges == RESET_EDGES) begin
        env.model.reset_clk();
        env.start_held.delete();
        grid_wait = 0;
      end
      rst_low_before = (tbif.rst_n !== 1'b1);

      // hang detection
      if (tbif.rst_n !== 1'b1 || tbif.sink_mode == SINK_STALL ||
          !(env.model.beat_due() || (env.model.input_open && env.source_offer))) begin
        last_progress_cycle = env.cycle;
      end else if (env.cycle - last_progress_cycle > STALL_LIMIT) begin
        env.fail($sformatf("no sample or grid beat for %0d cycles", STALL_LIMIT));
        $display("BENCH FAIL: engine stalled in test %s", test_name);
        $finish;
      end

      // next source beat, once the power-on reset has reached the logic
      if (!env.source_offer && !tbif.source_pause && env.source_queue.size() > 0 && reset_applied) begin
        if (!env.source_gap_loaded) begin
          env.source_gap        = env.source_queue[0].gap;
          env.source_gap_loaded = 1;
        end
        if (env.source_gap > 0)
          env.source_gap--;
        else
          env.source_offer = 1;
      end else if (env.source_offer && env.withdraw_percent > 0 && env.rng.chance(env.withdraw_percent)) begin
        env.source_offer      = 0;
        env.source_gap        = 1;
        env.source_gap_loaded = 1;
        env.withdrawals++;
      end
      tbif.sample_tvalid <= env.source_offer;
      if (env.source_offer) begin
        tbif.sample_tdata <= pack_sample(env.source_queue[0]);
        tbif.sample_tlast <= env.source_queue[0].last;
      end else begin
        tbif.sample_tdata <= {env.junk_rng.next(), env.junk_rng.next(), env.junk_rng.next(), env.junk_rng.next()};
        tbif.sample_tlast <= env.junk_rng.chance(50);
      end
      tbif.grid_tready <= env.sink_next();
    end
  end

  // ==========================================================================
  // Ring stage checks
  // ==========================================================================

  int          ring_low_edges;
  int          ring_high_edges;
  bit          ring_x_check;
  int          ring_window_prev = W_UNSURE;
  logic        ring_valid_prev;
  logic        ring_first_prev;
  logic [15:0] ring_data_prev;
  int          ring_kind_prev;

  always @(posedge tbif.ring_clk) begin
    int          window;
    logic [15:0] header;

    if (env != null) begin
      if (tbif.ring_rst_n !== 1'b1) begin
        ring_low_edges++;
        ring_high_edges = 0;
      end else begin
        ring_high_edges++;
        ring_low_edges = 0;
        ring_x_check   = 1;
      end
      if (tbif.ring_rst_n !== 1'b1)
        window = (ring_low_edges <= RESET_EDGES) ? W_UNSURE : W_DROP;
      else
        window = (ring_high_edges <= 3) ? W_DROP : W_NORMAL;

      if (ring_x_check && $isunknown(tbif.ring_out_valid))
        env.fail("ring_out_valid is unknown");

      // the word taken at the previous edge leaves now
      case (ring_window_prev)
        W_DROP: begin
          if (tbif.ring_out_valid !== 1'b0)
            env.fail("ring word forwarded while the ring domain drops its input");
        end
        W_NORMAL: begin
          if (!ring_valid_prev) begin
            if (tbif.ring_out_valid !== 1'b0)
              env.fail("ring_out_valid high with no word taken a cycle before");
          end else if (tbif.ring_out_valid !== 1'b1 || tbif.ring_out_first !== ring_first_prev ||
                       $isunknown(tbif.ring_out_data)) begin
            env.fail($sformatf("ring word %04h (first %0b) not forwarded a cycle later: valid %b first %b data %04h",
                               ring_data_prev, ring_first_prev, tbif.ring_out_valid, tbif.ring_out_first,
                               tbif.ring_out_data));
          end else begin
            case (ring_kind_prev)
              K_HEADER: begin
                header       = ring_data_prev;
                header[11:8] = header[11:8] - 4'd1;
                if (tbif.ring_out_data !== header)
                  env.fail($sformatf("header %04h forwarded as %04h, expected %04h", ring_data_prev,
                                     tbif.ring_out_data, header));
              end
              K_PASS: begin
                if (tbif.ring_out_data !== ring_data_prev)
                  env.fail($sformatf("ring word %04h changed to %04h on the way", ring_data_prev,
                                     tbif.ring_out_data));
              end
              K_STATUS, K_START: env.status_seen.push_back(tbif.ring_out_data);
              K_READ:            env.read_seen.push_back(tbif.ring_out_data);
              default: ;
            endcase
          end
        end
        default: ;
      endcase

      if (window == W_NORMAL && tbif.ring_in_valid === 1'b1 && tbif.ring_in_kind == K_START)
        tbif.start_window = 1;

      ring_window_prev = window;
      ring_valid_prev  = (tbif.ring_in_valid === 1'b1);
      ring_first_prev  = tbif.ring_in_first;
      ring_data_prev   = tbif.ring_in_data;
      ring_kind_prev   = tbif.ring_in_kind;
    end

    tbif.ring_in_valid <= tbif.ring_next_valid;
    tbif.ring_in_first <= tbif.ring_next_first;
    tbif.ring_in_data  <= tbif.ring_next_data;
    tbif.ring_in_kind  <= tbif.ring_next_kind;
  end

  // ==========================================================================
  // Test and watchdog
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    tbif.rst_n         = 0;
    tbif.ring_rst_n    = 0;
    tbif.sample_tvalid = 0;
    tbif.grid_tready   = 0;
    tbif.sink_mode     = SINK_ALWAYS;
    tbif.ring_in_valid = 0;
    tbif.ring_next_valid = 0;
    env = new(tbif, test_name, seed, clk_period);
    env.run();
  end

  initial begin
    #1;
    forever begin
      #(1000.0);
      if ($realtime > env.watchdog_ns) begin
        env.fail($sformatf("watchdog at %0.0f ns: %0d samples queued, offer %0b, input open %0b, planes due %0b",
                           env.watchdog_ns, env.source_queue.size(), env.source_offer, env.model.input_open,
                           env.model.pending_planes()));
        $display("BENCH FAIL: watchdog in test %s", test_name);
        $finish;
      end
    end
  end

endmodule
