// -----------------------------------------------------------------------------
// tb_events.svh             event source, acceptance log and evt_ready checks
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Traffic settings
  // ---------------------------------------------------------------------------
  bit        traffic_on     = 1'b0;
  int        traffic_rate   = 1000;       // per mille of cycles offering an event
  int        dropped_share  = 0;          // per mille of events below EDGE0
  int        band_weight [4] = '{1, 1, 1, 1};
  int        source_share   = 0;          // per mille of events from point sources
  int        sources [$];                 // sky pixels of the sources
  int        pixel_set [$];               // when not empty, the only pixels used
  int        pixel_limit    = 1024;       // random pixels stay below this
  int        gap_max        = 0;          // idle cycles added after an event
  bit [21:0] directed [$];                // sent ahead of random traffic
  int        harmless_band  = -1;         // a band BANDSEL leaves out
  bit        any_channel    = 1'b0;       // channels drawn over 0..4095, edges in any order
  int        gap_left       = 0;

  localparam int Z_NONE     = 0;
  localparam int Z_NODROP   = 1;
  localparam int Z_HARMLESS = 2;
  localparam int Z_QUIET    = 3;

  typedef struct {
    realtime t0;
    realtime t1;
    int      policy;
  } zone_t;

  zone_t zones [$];

  // Zones are kept in order of their start, so that the search for the
  // zones around an event ends at the first one still ahead of it.
  function automatic void add_zone(realtime t0, realtime t1, int policy);
    zone_t zone;
    int at = zones.size();
    zone.t0 = t0;
    zone.t1 = t1;
    zone.policy = policy;
    while (at > 0 && zones[at - 1].t0 > t0)
      at--;
    zones.insert(at, zone);
  endfunction

  function automatic int zone_policy(realtime t);
    int policy = Z_NONE;
    while (zones.size() > 0 && zones[0].t1 < t - 1.0e5)
      void'(zones.pop_front());
    foreach (zones[i]) begin
      if (zones[i].t0 > t)
        break;
      if (t <= zones[i].t1 && zones[i].policy > policy)
        policy = zones[i].policy;
    end
    return policy;
  endfunction

  // ---------------------------------------------------------------------------
  // Event words
  // ---------------------------------------------------------------------------
  function automatic bit [11:0] channel_of_band(int band);
    int low = mirror.edges[band];
    int high = (band == 3) ? 4095 : int'(mirror.edges[band + 1]) - 1;
    if (high < low)
      high = low;
    return 12'($urandom_range(high, low));
  endfunction

  // a channel whose band is `band`, or any band (-2), or none when none found
  function automatic int channel_with_band(int band);
    for (int tries = 0; tries < 64; tries++) begin
      int channel = $urandom_range(4095);
      int found = band_of(12'(channel), mirror.edges);
      if (found == band || (band == -2 && found >= 0))
        return channel;
    end
    return -1;
  endfunction

  function automatic int random_band();
    int total = band_weight[0] + band_weight[1] + band_weight[2] + band_weight[3];
    int pick = $urandom_range(total - 1);
    for (int b = 0; b < 4; b++) begin
      if (pick < band_weight[b])
        return b;
      pick -= band_weight[b];
    end
    return 0;
  endfunction

  function automatic int random_pixel();
    if (pixel_set.size() > 0)
      return pixel_set[$urandom_range(pixel_set.size() - 1)];
    if (sources.size() > 0 && $urandom_range(999) < source_share) begin
      int sky = sources[$urandom_range(sources.size() - 1)];
      for (int tries = 0; tries < 64; tries++) begin
        int j = $urandom_range(pixel_limit - 1);
        if (mirror.mask_bit((j + sky) % PIXELS))
          return j;
      end
    end
    return $urandom_range(pixel_limit - 1);
  endfunction

  function automatic bit next_event(output bit [31:0] value);
    realtime now = $realtime;
    int policy = zone_policy(now);
    int later = zone_policy(now + 2.0 * fe_period);
    bit [9:0] tag = 10'($urandom);
    value = '0;
    if (later > policy)
      policy = later;
    if (policy == Z_QUIET)
      return 1'b0;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    if (directed.size() > 0 && policy != Z_HARMLESS) begin
      value = {tag, directed.pop_front()};
      gap_left = gap_max;
      return 1'b1;
    end
    if (!traffic_on || $urandom_range(999) >= traffic_rate)
      return 1'b0;
    gap_left = (gap_max > 0) ? $urandom_range(gap_max) : 0;
    if (any_channel) begin
      int channel = (policy == Z_HARMLESS) ? channel_with_band(harmless_band) :
                    (policy == Z_NODROP) ? channel_with_band(-2) : $urandom_range(4095);
      if (channel < 0 || (policy == Z_HARMLESS && harmless_band < 0))
        return 1'b0;
      value = {tag, 12'(channel), 10'(random_pixel())};
      return 1'b1;
    end
    if (policy == Z_HARMLESS) begin
      if (harmless_band < 0)
        return 1'b0;
      value = {tag, channel_of_band(harmless_band), 10'($urandom_range(pixel_limit - 1))};
      return 1'b1;
    end
    if (policy == Z_NONE && dropped_share > 0 && mirror.edges[0] > 0 &&
        $urandom_range(999) < dropped_share) begin
      value = {tag, 12'($urandom_range(int'(mirror.edges[0]) - 1)), 10'(random_pixel())};
      return 1'b1;
    end
    value = {tag, channel_of_band(random_band()), 10'(random_pixel())};
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Source and acceptance
  // ---------------------------------------------------------------------------
  longint accepted_total  = 0;
  bit     measuring       = 1'b0;
  longint measure_offered = 0;
  longint measure_taken   = 0;

  // sampled at the rising edge, driven at the falling edge
  bit evt_next = 1'b1;

  always @(posedge fe_clk) begin
    automatic bit taken = (evt_valid === 1'b1) && (evt_ready === 1'b1);
    if (taken) begin
      timeline.log_event(evt_data[21:0], $realtime);
      accepted_total++;
    end
    if (measuring && evt_valid === 1'b1) begin
      measure_offered++;
      if (taken)
        measure_taken++;
    end
    evt_next = (evt_valid !== 1'b1) || taken;
  end

  bit events_seeded = 1'b0;

  always @(negedge fe_clk)
    if (evt_next) begin
      bit [31:0] value;
      if (!events_seeded) begin
        void'($urandom(seed * 7 + 1));
        events_seeded = 1'b1;
      end
      evt_valid = next_event(value);
      if (evt_valid)
        evt_data = value;
      evt_next = 1'b0;
    end

  // ---------------------------------------------------------------------------
  // evt_ready in every front-end cycle
  // ---------------------------------------------------------------------------
  bit      evt_ready_strict = 1'b1;      // cleared where events may outrun the core
  realtime sweep_from = -1.0;
  realtime sweep_to   = -1.0;

  function automatic bit in_sweep(realtime t);
    return t >= sweep_from && t <= sweep_to;
  endfunction

  always @(posedge fe_clk) begin
    automatic realtime now = $realtime;
    if (reset_done) begin
      if (fe_rst_n !== 1'b1) begin
        if (evt_ready !== 1'b0)
          fail($sformatf("evt_ready %b in front-end reset", evt_ready));
      end else if (core_rst_n !== 1'b1) begin
        if (now - core_fall > 3.0 * fe_period + 0.01 && evt_ready !== 1'b0)
          fail($sformatf("evt_ready %b more than 3 fe_clk cycles into core reset", evt_ready));
      end else if (evt_ready_strict && now - fe_rise > 14.0 * fe_period &&
                   now - core_rise > 14.0 * fe_period + 4.0 * core_period && !in_sweep(now)) begin
        if (evt_ready !== 1'b1)
          fail($sformatf("evt_ready %b outside reset", evt_ready));
      end else if ($isunknown(evt_ready))
        fail("evt_ready unknown after reset");
    end
  end
