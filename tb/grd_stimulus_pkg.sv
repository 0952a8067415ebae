// ============================================================================
// grd_stimulus_pkg.sv - sample trajectories for the grd_engine testbench
// ============================================================================

package grd_stimulus_pkg;

  import grd_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // Footprint n-1 .. n+2 reaches columns 0..15 when -2 <= n <= 16
  function automatic bit touches_tile(int x, int y);
    int nx;
    int ny;
    nx = x >>> 8;
    ny = y >>> 8;
    return nx >= -2 && nx <= 16 && ny >= -2 && ny <= 16;
  endfunction

  function automatic grd_sample make_sample(int x, int y, int z, int i, int q, int gap = 0);
    grd_sample s;
    s.x     = x;
    s.y     = y;
    s.z     = z;
    s.i     = i;
    s.q     = q;
    s.first = 0;
    s.last  = 0;
    s.gap   = gap;
    return s;
  endfunction

  // Marks the first and last sample of the samples from index start on as one tile
  function automatic void close_tile(ref grd_sample samples[$], input int start);
    if (samples.size() <= start)
      return;
    samples[start].first           = 1;
    samples[samples.size() - 1].last = 1;
  endfunction

  // Stable insertion sort by z
  function automatic void sort_by_z(ref grd_sample samples[$]);
    for (int n = 1; n < samples.size(); n++) begin
      grd_sample key;
      int        m;
      key = samples[n];
      m   = n - 1;
      while (m >= 0 && samples[m].z > key.z) begin
        samples[m + 1] = samples[m];
        m--;
      end
      samples[m + 1] = key;
    end
  endfunction

  // ==========================================================================
  // Stack-of-spirals workload
  // ==========================================================================
  //
  // One tile, PLANES 0 to 11, twelve stacks at z = k + 0.5 (k = 0 to 11).
  // Each stack holds four interleaved Archimedean arms r = b * t about the
  // tile centre (8.0, 8.0), with b = 8 / (2 pi) so that neighbouring arms lie
  // 2.0 grid units apart across, which is Nyquist for a grid oversampled
  // twice. Arm a starts at the centre at angle a * pi / 2, and stack k is
  // turned by a further 0.3 k rad. Samples lie every 1.5 grid units of arc
  // length along each arm, from the centre out to radius 11.5. Coordinates
  // are rounded to Q8.8, and a sample is kept when its footprint touches the
  // tile. The stacks follow in order of z, each arm outward in turn. I and Q
  // are drawn uniformly from -8191 to 8191 by xorshift32 with seed 0x5EED.

  function automatic void spiral_workload(ref grd_sample samples[$], ref int per_stack[12]);
    grd_random rng;
    real       pitch;
    rng   = new(32'h5EED);
    pitch = 8.0 / (2.0 * PI);
    for (int k = 0; k < 12; k++) begin
      per_stack[k] = 0;
      for (int arm = 0; arm < 4; arm++) begin
        real turn;
        turn = 0.0;
        forever begin
          real radius;
          real angle;
          int  x;
          int  y;
          radius = pitch * turn;
          if (radius > 11.5)
            break;
          angle = turn + arm * PI / 2.0 + 0.3 * k;
          x     = to_fixed(8.0 + radius * $cos(angle));
          y     = to_fixed(8.0 + radius * $sin(angle));
          if (touches_tile(x, y)) begin
            samples.push_back(make_sample(x, y, k * 256 + 128, rng.range(-8191, 8191), rng.range(-8191, 8191)));
            per_stack[k]++;
          end

          // 1.5 units of arc length, ds = b sqrt(1 + t^2) dt, by midpoint steps
          for (int step = 0; step < 32; step++) begin
            real half;
            half = turn + 0.5 * (1.5 / 32.0) / (pitch * $sqrt(1.0 + turn * turn));
            turn = turn + (1.5 / 32.0) / (pitch * $sqrt(1.0 + half * half));
          end
        end
      end
    end
    close_tile(samples, 0);
  endfunction

  // ==========================================================================
  // 3D radial spokes
  // ==========================================================================

  // Spokes through one point of the tile, directions spread over a hemisphere
  // on a golden-angle spiral, samples every 0.6 units, sorted by z. Every
  // spoke has a sample on the centre, so the centre is hit once per spoke.
  function automatic void radial_spokes(ref grd_sample samples[$], input real cx, input real cy, input real cz,
                                        input int spokes, input real reach, input int seed);
    grd_random rng;
    int        start;
    rng   = new(seed);
    start = samples.size();
    for (int s = 0; s < spokes; s++) begin
      real dz;
      real dr;
      real phi;
      dz  = 1.0 - (real'(s) + 0.5) / real'(spokes);
      dr  = $sqrt(1.0 - dz * dz);
      phi = real'(s) * PI * (3.0 - $sqrt(5.0));
      for (int step = -$rtoi(reach / 0.6); step <= $rtoi(reach / 0.6); step++) begin
        real along;
        int  x;
        int  y;
        int  z;
        along = 0.6 * step;
        x     = to_fixed(cx + along * dr * $cos(phi));
        y     = to_fixed(cy + along * dr * $sin(phi));
        z     = to_fixed(cz + along * dz);
        if (z < 0 || z > 16'hFFFF || !touches_tile(x, y))
          continue;
        samples.push_back(make_sample(x, y, z, rng.range(-12000, 12000), rng.range(-12000, 12000)));
      end
    end
    begin
      grd_sample tile[$];
      while (samples.size() > start)
        tile.push_front(samples.pop_back());
      sort_by_z(tile);
      foreach (tile[n])
        samples.push_back(tile[n]);
    end
    close_tile(samples, start);
  endfunction

  // ==========================================================================
  // Repeated hits
  // ==========================================================================

  // Sample pairs A and B = A + (dx, dy, dz) sent as A, B, A, B, so that
  // consecutive samples share grid points. The footprint's first column is
  // x0 = n - 1 with x0 mod 4 = x_mod. Offsets with dz <= 1 keep the front at
  // most at zi 7 and those with dz >= 2 go in a tile of their own, so that no
  // sample is late.
  function automatic void hazard_tile(ref grd_sample samples[$], input grd_random rng, input int x_mod,
                                      input bit high_dz);
    int start;
    int dz_low;
    int dz_high;
    int dx_set[3];
    start   = samples.size();
    dz_low  = high_dz ? 2 : -3;
    dz_high = high_dz ? 3 : 1;
    dx_set  = '{-1, 0, 2};
    for (int dz = dz_low; dz <= dz_high; dz++)
      for (int dy = -3; dy <= 3; dy++)
        foreach (dx_set[d]) begin
          grd_sample a;
          grd_sample b;
          a = make_sample(((5 + x_mod) << 8) + rng.range(0, 255), (6 << 8) + rng.range(0, 255),
                          (6 << 8) + rng.range(0, 255), rng.range(-32768, 32767), rng.range(-32768, 32767));
          b = make_sample(a.x + (dx_set[d] << 8), a.y + (dy << 8), a.z + (dz << 8),
                          rng.range(-32768, 32767), rng.range(-32768, 32767));
          if (rng.chance(50))
            b.x = (b.x & ~255) | rng.range(0, 255);
          samples.push_back(a);
          samples.push_back(b);
          samples.push_back(a);
          samples.push_back(b);
        end
    close_tile(samples, start);
  endfunction

  // Pairs with idle cycles between them, so that the second sample starts
  // 1 to 8 cycles after the first one's slot; the pipeline is drained before
  // each pair. dz stays within one tile's late window as above.
  function automatic void hazard_gap_tile(ref grd_sample samples[$], input grd_random rng, input int x_mod,
                                          input int lanes, input bit high_dz);
    int start;
    int slot;
    start = samples.size();
    slot  = 64 / lanes;
    for (int dz = (high_dz ? 2 : -3); dz <= (high_dz ? 3 : 1); dz++)
      for (int gap = 0; gap < 8; gap++) begin
        grd_sample a;
        grd_sample b;
        int        dy;
        dy = rng.range(-1, 1);
        a  = make_sample(((5 + x_mod) << 8) + rng.range(0, 255), (7 << 8) + rng.range(0, 255),
                         (6 << 8) + rng.range(0, 255), rng.range(-32768, 32767), rng.range(-32768, 32767),
                         3 * slot + 24);
        b  = make_sample(a.x + (rng.range(-1, 1) << 8), a.y + (dy << 8), a.z + (dz << 8),
                         rng.range(-32768, 32767), rng.range(-32768, 32767), slot - 1 + gap);
        samples.push_back(a);
        samples.push_back(b);
      end
    close_tile(samples, start);
  endfunction

  // One grid point hit at full scale until its accumulators wrap: about
  // 2^20 a sample, so 2,100 samples pass 2^31 in both directions
  function automatic void wrap_tile(ref grd_sample samples[$], input int count);
    int start;
    start = samples.size();
    repeat (count)
      samples.push_back(make_sample(8 << 8, 8 << 8, 8 << 8, 32767, -32768));
    close_tile(samples, start);
  endfunction

  // ==========================================================================
  // Random tiles
  // ==========================================================================

  // The front sweeps the plane range evenly over the tile, with a jump now
  // and then; most samples sit up to two planes behind it, and some fall
  // back three to eight (late beyond four). Coordinates mostly land in or
  // beside the tile, a few anywhere in the 16-bit range.
  function automatic void random_tile(ref grd_sample samples[$], input grd_random rng, input int first_plane,
                                      input int last_plane, input int count, input int gap_percent,
                                      input int late_percent);
    int start;
    int front;
    int low;
    int high;
    start = samples.size();
    low   = (first_plane < last_plane) ? first_plane : last_plane;
    high  = (first_plane < last_plane) ? last_plane : first_plane;
    front = 0;
    for (int n = 0; n < count; n++) begin
      int z;
      int x;
      int y;
      int gap;
      int sweep;
      sweep = low - 2 + ((high - low + 5) * n) / count;
      if (sweep > front)
        front = sweep;
      if (rng.chance(2))
        front += rng.range(1, 10);
      if (front > 255)
        front = 255;
      if (rng.chance(late_percent))
        z = front - rng.range(3, 8);
      else
        z = front - rng.range(0, 2);
      if (z < 0)
        z = 0;
      z = (z << 8) | rng.range(0, 255);
      if (rng.chance(4)) begin
        x = rng.range(-32768, 32767);
        y = rng.range(-32768, 32767);
      end else begin
        x = rng.range(-3 * 256, 19 * 256 - 1);
        y = rng.range(-3 * 256, 19 * 256 - 1);
      end
      gap = rng.chance(gap_percent) ? rng.range(1, 40) : 0;
      samples.push_back(make_sample(x, y, z, rng.range(-32768, 32767), rng.range(-32768, 32767), gap));
    end
    close_tile(samples, start);
  endfunction

endpackage
