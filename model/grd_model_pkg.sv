// ============================================================================
// grd_model_pkg.sv - bit-exact reference model of grd_engine
// ============================================================================

package grd_model_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int TILE_SIZE   = 16;
  localparam int TAPS        = 4;
  localparam int PHASES      = 64;
  localparam int PLANE_BEATS = 32;
  localparam int LATE_LIMIT  = 4;
  localparam int PASS_MARGIN = 6;
  localparam int TABLE_SCALE = 8191;
  localparam int COUNT_MAX   = 65535;

  typedef struct {
    int x;
    int y;
    int z;
    int i;
    int q;
    bit first;
    bit last;
    int gap;
  } grd_sample;

  function automatic logic [127:0] pack_sample(grd_sample s);
    logic [127:0] beat;
    beat        = '0;
    beat[15:0]  = s.x[15:0];
    beat[31:16] = s.y[15:0];
    beat[47:32] = s.z[15:0];
    beat[63:48] = s.i[15:0];
    beat[79:64] = s.q[15:0];
    beat[80]    = s.first;
    return beat;
  endfunction

  function automatic int round_to_int(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic int to_fixed(real value);
    return round_to_int(value * 256.0);
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // xorshift32, so that every simulator draws the same stimulus for a seed
  class grd_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B1 + 32'h7F4A7C15;
      if (state == 0)
        state = 32'h1;
      repeat (8)
        void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function real unit();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  // ==========================================================================
  // Kernels
  // ==========================================================================

  function automatic real bessel_i0(real x);
    real sum;
    real term;
    real half;
    sum  = 1.0;
    term = 1.0;
    half = x / 2.0;
    for (int k = 1; k < 80; k++) begin
      term = term * (half / k) * (half / k);
      sum  = sum + term;
      if (term < 1.0e-18 * sum)
        break;
    end
    return sum;
  endfunction

  virtual class grd_kernel;
    string name;

    pure virtual function real value(real distance);

    // T[k][p] is the kernel at distance 1 + p/64 - k, scaled so that 1.0 fits 14 bits
    function int entry(int tap, int phase);
      real distance;
      distance = 1.0 + real'(phase) / 64.0 - real'(tap);
      return round_to_int(TABLE_SCALE * value(distance));
    endfunction
  endclass

  class grd_kaiser_bessel extends grd_kernel;
    real beta;
    real norm;

    function new(real beta);
      this.beta = beta;
      norm      = bessel_i0(beta);
      name      = $sformatf("Kaiser-Bessel, width 4, beta %0.2f", beta);
    endfunction

    virtual function real value(real distance);
      real ratio;
      ratio = distance / 2.0;
      if (ratio * ratio > 1.0)
        return 0.0;
      return bessel_i0(beta * $sqrt(1.0 - ratio * ratio)) / norm;
    endfunction
  endclass

  // Kaiser-windowed sinc, shaped like a min-max kernel; negative at distance 2
  class grd_windowed_sinc extends grd_kernel;
    real beta;
    real stretch;
    real norm;

    function new(real beta, real stretch);
      this.beta    = beta;
      this.stretch = stretch;
      norm         = bessel_i0(beta);
      name         = $sformatf("windowed sinc, width 4, beta %0.2f, sinc scale %0.2f", beta, stretch);
    endfunction

    virtual function real value(real distance);
      real ratio;
      real angle;
      real sinc;
      ratio = distance / 2.0;
      if (ratio * ratio > 1.0)
        return 0.0;
      angle = 3.14159265358979323846 * stretch * distance;
      sinc  = (angle == 0.0) ? 1.0 : $sin(angle) / angle;
      return sinc * bessel_i0(beta * $sqrt(1.0 - ratio * ratio)) / norm;
    endfunction
  endclass

  // Deliberately asymmetric kernel: the phase-63 table check must reject it
  class grd_skewed_kernel extends grd_kernel;
    grd_kernel base;

    function new(grd_kernel base);
      this.base = base;
      name      = {"skewed ", base.name};
    endfunction

    virtual function real value(real distance);
      return base.value(distance) * (1.0 + 0.25 * distance);
    endfunction
  endclass

  // ==========================================================================
  // One tile in the slab
  // ==========================================================================

  class grd_tile;
    int first_plane;
    int last_plane;
    bit front_set;
    int front;
    bit closed;
    int next_plane;
    int next_beat;
    int samples;
    int acc_i[];
    int acc_q[];

    function new(int first_plane, int last_plane);
      this.first_plane = first_plane;
      this.last_plane  = last_plane;
      next_plane       = first_plane;
      if (last_plane >= first_plane) begin
        acc_i = new[(last_plane - first_plane + 1) * 256];
        acc_q = new[(last_plane - first_plane + 1) * 256];
        foreach (acc_i[n]) begin
          acc_i[n] = 0;
          acc_q[n] = 0;
        end
      end
    endfunction

    function bit has_planes();
      return next_plane <= last_plane;
    endfunction

    function bit plane_passed(int plane);
      return closed || (front_set && front >= plane + PASS_MARGIN);
    endfunction

    function int index(int plane, int x, int y);
      return (plane - first_plane) * 256 + y * TILE_SIZE + x;
    endfunction
  endclass

  // ==========================================================================
  // Engine model
  // ==========================================================================

  class grd_model;

    // kernel table, sign-extended 14-bit weights
    int ktab[TAPS][PHASES];

    // run state of the clk domain
    int  planes_first;
    int  planes_last;
    bit  input_open;
    bit  seeking;
    bit  stop_pending;
    bit  stop_asked;
    bit  late_flag;
    int  late_count;
    int  seek_count;
    bit  after_reset;

    grd_tile open_tile;
    grd_tile tiles[$];

    // statistics
    int samples_taken;
    int samples_late;
    int tiles_started;
    int planes_sent;
    int beats_sent;
    int beats_after_reset;
    int points_outside;
    int points_out_of_range;
    int contributions;
    int wraps;

    function new();
      foreach (ktab[k, p])
        ktab[k][p] = 0;
      after_reset = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Kernel table and weights
    // ------------------------------------------------------------------------

    function void set_table(int phase, int tap0, int tap1, int tap2, int tap3);
      ktab[0][phase] = sign14(tap0);
      ktab[1][phase] = sign14(tap1);
      ktab[2][phase] = sign14(tap2);
      ktab[3][phase] = sign14(tap3);
    endfunction

    static function int sign14(int value);
      logic [13:0] bits;
      bits = value[13:0];
      return int'($signed(bits));
    endfunction

    function int tap_weight(int tap, int phase, int subphase);
      int here;
      int next;
      here = ktab[tap][phase];
      if (phase < PHASES - 1)
        next = ktab[tap][phase + 1];
      else
        next = ktab[(tap + 3) % TAPS][0];
      return (4 * here + subphase * (next - here)) >>> 2;
    endfunction

    function void axis(logic [15:0] coordinate, bit is_signed, output int base, output int weight[TAPS]);
      int phase;
      int subphase;
      if (is_signed)
        base = int'($signed(coordinate)) >>> 8;
      else
        base = int'(coordinate[15:8]);
      phase    = int'(coordinate[7:2]);
      subphase = int'(coordinate[1:0]);
      for (int k = 0; k < TAPS; k++)
        weight[k] = tap_weight(k, phase, subphase);
    endfunction

    // Interpolated weights against the analytic kernel, every phase and sub-phase
    function int check_kernel(grd_kernel kernel, output string report);
      int  failures;
      real worst;
      real worst_63;
      failures = 0;
      worst    = 0.0;
      worst_63 = 0.0;
      report   = "";
      for (int p = 0; p < PHASES; p++) begin
        for (int u = 0; u < 4; u++) begin
          for (int k = 0; k < TAPS; k++) begin
            real distance;
            real exact;
            real here;
            real next;
            real linear;
            real bound;
            real error;
            distance = 1.0 + (real'(p) + real'(u) / 4.0) / 64.0 - real'(k);
            exact    = TABLE_SCALE * kernel.value(distance);
            here     = TABLE_SCALE * kernel.value(1.0 + real'(p) / 64.0 - real'(k));
            next     = TABLE_SCALE * kernel.value(1.0 + real'(p + 1) / 64.0 - real'(k));
            linear   = here + (real'(u) / 4.0) * (next - here);
            // rounding of both entries 0.5, floor of the shift 0.75, and the straight line
            bound    = 1.25 + ((exact > linear) ? exact - linear : linear - exact) + 1.0e-6;
            error    = real'(tap_weight(k, p, u)) - exact;
            if (error < 0.0)
              error = -error;
            if (error > worst)
              worst = error;
            if (p == PHASES - 1 && u > 0 && error > worst_63)
              worst_63 = error;
            if (error > bound) begin
              failures++;
              if (failures <= 6)
                report = {report, $sformatf("  phase %0d u %0d tap %0d: weight %0d, kernel %0.3f, bound %0.3f\n",
                                            p, u, k, tap_weight(k, p, u), exact, bound)};
            end
          end
        end
      end
      report = {report, $sformatf("  largest error %0.3f LSB, at phase 63 with u 1..3 %0.3f LSB", worst, worst_63)};
      return failures;
    endfunction

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------

    function void reset_clk();
      tiles.delete();
      open_tile    = null;
      input_open   = 0;
      seeking      = 0;
      stop_pending = 0;
      stop_asked   = 0;
      late_count   = 0;
      seek_count   = 0;
      after_reset  = 1;
    endfunction

    function void start(int first_plane, int last_plane);
      planes_first = first_plane;
      planes_last  = last_plane;
      input_open   = 1;
      seeking      = 1;
      stop_pending = 0;
      stop_asked   = 0;
      late_flag    = 0;
      late_count   = 0;
      seek_count   = 0;
    endfunction

    function void request_stop();
      if (!running())
        return;
      stop_asked = 1;
      if (open_tile == null)
        input_open = 0;
      else
        stop_pending = 1;
    endfunction

    function bit pending_planes();
      foreach (tiles[n])
        if (tiles[n].has_planes())
          return 1;
      return 0;
    endfunction

    function bit running();
      return input_open || pending_planes();
    endfunction

    function bit stopping();
      return stop_asked && running();
    endfunction

    function bit tile_open();
      return open_tile != null;
    endfunction

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------

    function string accept(logic [127:0] beat, bit last);
      if (!input_open)
        return "sample beat accepted while the engine is stopped";
      samples_taken++;

      // first-bit seek after a start
      if (open_tile == null) begin
        if (seeking && !beat[80]) begin
          if (seek_count < COUNT_MAX)
            seek_count++;
          return "";
        end
        seeking   = 0;
        open_tile = new(planes_first, planes_last);
        tiles.push_back(open_tile);
        tiles_started++;
      end

      spread(open_tile, beat);

      if (last) begin
        open_tile.closed = 1;
        open_tile        = null;
        if (stop_pending) begin
          input_open   = 0;
          stop_pending = 0;
        end
        retire_empty();
      end
      return "";
    endfunction

    function void spread(grd_tile tile, logic [127:0] beat);
      int x0;
      int y0;
      int z0;
      int wx[TAPS];
      int wy[TAPS];
      int wz[TAPS];
      int sample_i;
      int sample_q;

      axis(beat[15:0], 1, x0, wx);
      axis(beat[31:16], 1, y0, wy);
      axis(beat[47:32], 0, z0, wz);
      sample_i = int'($signed(beat[63:48]));
      sample_q = int'($signed(beat[79:64]));
      tile.samples++;

      // sweep front and late rule
      if (tile.front_set && z0 < tile.front - LATE_LIMIT) begin
        late_flag = 1;
        samples_late++;
        if (late_count < COUNT_MAX)
          late_count++;
        return;
      end
      if (!tile.front_set || z0 > tile.front)
        tile.front = z0;
      tile.front_set = 1;

      // contributions
      for (int kz = 0; kz < TAPS; kz++) begin
        int plane;
        plane = z0 - 1 + kz;
        if (plane < 0 || plane > 255 || plane < tile.first_plane || plane > tile.last_plane) begin
          points_out_of_range += 16;
          continue;
        end
        for (int ky = 0; ky < TAPS; ky++) begin
          int y;
          int wyz;
          y   = y0 - 1 + ky;
          wyz = (wy[ky] * wz[kz]) >>> 13;
          for (int kx = 0; kx < TAPS; kx++) begin
            int x;
            int w;
            int n;
            x = x0 - 1 + kx;
            if (x < 0 || x >= TILE_SIZE || y < 0 || y >= TILE_SIZE) begin
              points_outside++;
              continue;
            end
            w = (wx[kx] * wyz) >>> 13;
            n = tile.index(plane, x, y);
            wraps += wrapped(tile.acc_i[n], (sample_i * w) >>> 8) + wrapped(tile.acc_q[n], (sample_q * w) >>> 8);
            tile.acc_i[n] += (sample_i * w) >>> 8;
            tile.acc_q[n] += (sample_q * w) >>> 8;
            contributions++;
          end
        end
      end
    endfunction

    static function int wrapped(int sum, int addend);
      longint exact;
      exact = longint'(sum) + longint'(addend);
      return (exact > 64'sh7FFFFFFF || exact < -64'sh80000000) ? 1 : 0;
    endfunction

    // A closed tile whose planes have all left, or that has none, is done
    function void retire_empty();
      while (tiles.size() > 0 && tiles[0].closed && !tiles[0].has_planes())
        void'(tiles.pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // Grid beats
    // ------------------------------------------------------------------------

    function grd_tile front_tile();
      foreach (tiles[n])
        if (tiles[n].has_planes())
          return tiles[n];
      return null;
    endfunction

    // A beat may be offered only once its plane is passed
    function bit beat_due();
      grd_tile tile;
      tile = front_tile();
      if (tile == null)
        return 0;
      return tile.next_beat > 0 || tile.plane_passed(tile.next_plane);
    endfunction

    function bit peek_beat(output logic [511:0] data, output logic last, output logic [9:0] user, output string why);
      grd_tile tile;
      int      plane;
      int      beat;
      tile = front_tile();
      data = '0;
      last = 0;
      user = '0;
      why  = "";
      if (tile == null) begin
        why = "with no plane due";
        return 0;
      end
      plane = tile.next_plane;
      beat  = tile.next_beat;
      if (beat == 0 && !tile.plane_passed(plane))
        why = $sformatf("plane %0d sent before it was passed (front %0d)", plane, tile.front);
      for (int j = 0; j < 8; j++) begin
        int x;
        int y;
        int n;
        x = 4 * (beat % 4) + (j % 4);
        y = 2 * (beat / 4) + (j / 4);
        n = tile.index(plane, x, y);
        data[64 * j +: 32]      = tile.acc_i[n];
        data[64 * j + 32 +: 32] = tile.acc_q[n];
      end
      last      = (beat == PLANE_BEATS - 1);
      user[7:0] = plane[7:0];
      user[8]   = (plane == tile.last_plane);
      user[9]   = after_reset;
      return 1;
    endfunction

    function void advance_beat();
      grd_tile tile;
      tile = front_tile();
      if (tile == null)
        return;
      beats_sent++;
      if (after_reset)
        beats_after_reset++;
      tile.next_beat++;
      if (tile.next_beat == PLANE_BEATS) begin
        tile.next_beat = 0;
        tile.next_plane++;
        after_reset = 0;
        planes_sent++;
      end
      retire_empty();
      if (!running())
        stop_asked = 0;
    endfunction

    function string check_beat(logic [511:0] data, logic last, logic [9:0] user);
      logic [511:0] expect_data;
      logic         expect_last;
      logic [9:0]   expect_user;
      string        why;
      string        report;
      grd_tile      tile;
      tile = front_tile();
      if (!peek_beat(expect_data, expect_last, expect_user, why))
        return why;
      report = why;
      if (user !== expect_user || last !== expect_last)
        report = {report, $sformatf(" tuser %03h tlast %0b, expected tuser %03h tlast %0b;",
                                    user, last, expect_user, expect_last)};
      if (data !== expect_data) begin
        for (int j = 0; j < 8; j++)
          if (data[64 * j +: 64] !== expect_data[64 * j +: 64])
            report = {report, $sformatf(" point %0d (x %0d, y %0d): I %0d Q %0d, expected I %0d Q %0d;", j,
                                        4 * (tile.next_beat % 4) + j % 4, 2 * (tile.next_beat / 4) + j / 4,
                                        $signed(data[64 * j +: 32]), $signed(data[64 * j + 32 +: 32]),
                                        $signed(expect_data[64 * j +: 32]), $signed(expect_data[64 * j + 32 +: 32]))};
      end
      if (report != "")
        report = {$sformatf("plane %0d beat %0d: ", tile.next_plane, tile.next_beat), report};
      advance_beat();
      return report;
    endfunction

  endclass

endpackage
