// -----------------------------------------------------------------------------
// cachalote_tb_pkg.sv       event log and window resolution for the testbench
// -----------------------------------------------------------------------------
package cachalote_tb_pkg;
  import cachalote_model::*;

  localparam int DISCARD = -1;
  localparam int KEYS    = 4 * PIXELS;
  localparam int COMBINATIONS_MAX = 400000;

  typedef enum int {B_OPEN, B_CLOSE, B_DISABLE, B_LOSS, B_RESUME, B_RESET} boundary_kind_e;

  // ---------------------------------------------------------------------------
  // A point in the accepted-event sequence that splits it between destinations.
  // An event accepted at time a is surely before the boundary when
  // a + delay <= t_lo, and surely after when a >= t_hi.
  // ---------------------------------------------------------------------------
  class boundary;
    boundary_kind_e kind;
    realtime t_lo;
    realtime t_hi;
    realtime delay;
    int      lo      = 0;
    int      hi      = 0;
    bit      settled = 1'b0;
    bit      allowed [];

    function int choices();
      int count = 0;
      foreach (allowed[i])
        if (allowed[i])
          count++;
      return count;
    endfunction

    function int only_choice();
      foreach (allowed[i])
        if (allowed[i])
          return lo + i;
      return -1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // What the events say about one window
  // ---------------------------------------------------------------------------
  class window_content;
    bit        valid         = 1'b0;
    word_t     shadow [PIXELS];
    longint    dropped_min   = 0;
    longint    dropped_max   = 0;
    bit        overflow_must = 1'b0;
    bit        overflow_may  = 1'b0;
    bit        full_may      = 1'b0;
    string     problem       = "";
  endclass

  // ---------------------------------------------------------------------------
  // One AHB transfer and its outcome
  // ---------------------------------------------------------------------------
  class ahb_transfer;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size  = 3'd2;
    bit [1:0]  trans = 2'b10;
    bit [31:0] wdata  = '0;
    bit        done   = 1'b0;
    bit        error  = 1'b0;
    bit        cut    = 1'b0;
    bit [31:0] rdata  = '0;
    realtime   t_addr = 0.0;
    realtime   t_done = 0.0;
    int        wait_states = 0;

    // what the bench asks of the outcome
    int        expected = -1;
    bit        compare  = 1'b0;
    bit [31:0] compare_value = '0;
    bit [31:0] compare_care  = '0;
    string     what     = "";
  endclass

  class event_timeline;
    bit [21:0] data [$];
    realtime   at [$];
    boundary   bounds [$];
    int        dest [$];
    bit [3:0][11:0] edges;
    bit [3:0]  band_sel;

    function new();
      dest.push_back(DISCARD);
    endfunction

    function void log_event(bit [21:0] value, realtime when);
      data.push_back(value);
      at.push_back(when);
    endfunction

    function int key_of(int i, output bit dropped);
      int band = band_of(data[i][21:10], edges);
      dropped = (band < 0);
      return dropped ? -1 : int'(data[i][9:0]) * 4 + band;
    endfunction

    // first event index whose acceptance time is not below `when`
    function int count_before(realtime when);
      int low = 0;
      int high = at.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (at[middle] < when)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    function boundary add(boundary_kind_e kind, realtime t_lo, realtime t_hi, realtime delay,
                          int destination_after);
      boundary b = new();
      b.kind  = kind;
      b.t_lo  = t_lo;
      b.t_hi  = t_hi;
      b.delay = delay;
      bounds.push_back(b);
      dest.push_back(destination_after);
      return b;
    endfunction

    // cut ranges are known once no event can still fall before t_hi
    function void settle(realtime now);
      foreach (bounds[k]) begin
        boundary b = bounds[k];
        if (!b.settled && now >= b.t_hi) begin
          b.lo = count_before(b.t_lo - b.delay + 1.0e-6);
          while (b.lo < at.size() && at[b.lo] + b.delay <= b.t_lo)
            b.lo++;
          b.hi = count_before(b.t_hi);
          if (b.lo > b.hi)
            b.lo = b.hi;
          b.allowed = new[b.hi - b.lo + 1];
          foreach (b.allowed[i])
            b.allowed[i] = 1'b1;
          b.settled = 1'b1;
        end
      end
    endfunction

    function bit in_zone(int i, ref int from [$], ref int to [$]);
      foreach (from[r])
        if (i >= from[r] && i < to[r])
          return 1'b1;
      return 1'b0;
    endfunction

    // every event with this key, for failure reports
    function string describe_key(int key);
      string text = "";
      foreach (data[i]) begin
        bit dropped;
        if (key_of(i, dropped) == key)
          text = {text, $sformatf(" #%0d@%0.1f", i, at[i])};
      end
      foreach (bounds[k])
        text = {text, $sformatf(" | %s %0.1f..%0.1f cut %0d..%0d (%0d left)", bounds[k].kind.name(),
                                bounds[k].t_lo, bounds[k].t_hi, bounds[k].lo, bounds[k].hi,
                                bounds[k].choices())};
      return text;
    endfunction

    // segment of event i for the given cut of every boundary
    function int segment_of(int i, ref int cut []);
      int segment = 0;
      foreach (bounds[k])
        if (cut[k] <= i)
          segment++;
      return segment;
    endfunction

    // -------------------------------------------------------------------------
    // Resolve window `window_id` against an optional exported shadowgram.
    // The cuts that are still open around the window fall into groups whose
    // events share no key and no index; within a group every ordered
    // combination is tried. With an export the matching combinations narrow
    // the cuts; without one every combination must give the same
    // band-selected sums.
    // -------------------------------------------------------------------------
    function window_content resolve(int window_id, bit have_export, bit dropped_only,
                                    ref word_t exported [PIXELS]);
      window_content content = new();
      int     segments [$];
      int     first_k;
      int     last_k;
      int     variable [$];
      int     cut [];
      int     group [];
      int     key_owner [];
      int     key_group [];
      int     start_event;
      int     end_event;
      bit     cuts_ordered;
      int     segment;
      int     sure_count [];
      longint sure_dropped = 0;
      bit     in_window [];
      int     chosen [int];
      int     groups = 0;

      content.valid = 1'b0;
      foreach (dest[k])
        if (dest[k] == window_id)
          segments.push_back(k);
      if (segments.size() == 0) begin
        content.problem = $sformatf("window %0d has no segment of events", window_id);
        return content;
      end
      first_k = segments[0];
      last_k  = segments[segments.size() - 1];
      if (last_k >= bounds.size() || !bounds[last_k].settled ||
          (first_k > 0 && !bounds[first_k - 1].settled)) begin
        content.problem = $sformatf("window %0d is not closed", window_id);
        return content;
      end
      in_window = new[bounds.size() + 1];
      foreach (segments[k])
        in_window[segments[k]] = 1'b1;

      // fixed cuts, and the variable ones around this window
      cut = new[bounds.size()];
      foreach (bounds[k]) begin
        boundary b = bounds[k];
        if (!b.settled)
          cut[k] = at.size();
        else if (b.choices() == 1)
          cut[k] = b.only_choice();
        else begin
          cut[k] = b.lo;
          if (k >= first_k - 1 && k <= last_k)
            variable.push_back(k);
        end
      end

      // groups of variable cuts that share events or keys
      group = new[variable.size()];
      key_owner = new[KEYS];
      key_group = new[KEYS];
      for (int key = 0; key < KEYS; key++) begin
        key_owner[key] = -1;
        key_group[key] = -1;
      end
      foreach (variable[v]) begin
        boundary b = bounds[variable[v]];
        group[v] = v;
        if (v > 0 && b.lo < bounds[variable[v - 1]].hi)
          join_groups(group, v, v - 1);
        for (int i = b.lo; i < b.hi; i++) begin
          bit dropped;
          int key = key_of(i, dropped);
          if (dropped)
            continue;
          if (key_owner[key] < 0)
            key_owner[key] = v;
          else
            join_groups(group, v, key_owner[key]);
        end
      end
      foreach (variable[v])
        group[v] = root_of(group, v);
      for (int key = 0; key < KEYS; key++)
        if (key_owner[key] >= 0)
          key_group[key] = group[key_owner[key]];

      // events outside every open cut are settled by the fixed cuts
      sure_count  = new[KEYS];
      start_event = (first_k == 0) ? 0 : bounds[first_k - 1].lo;
      end_event   = bounds[last_k].hi;
      // Cuts in order let the segment follow the event index, which keeps
      // runs of hundreds of windows from counting every cut for every event.
      cuts_ordered = 1'b1;
      for (int k = 1; k < cut.size(); k++)
        if (cut[k] < cut[k - 1])
          cuts_ordered = 1'b0;
      segment = cuts_ordered ? segment_of(start_event, cut) : 0;
      for (int i = start_event; i < end_event; i++) begin
        bit dropped;
        int key;
        bit open = 1'b0;
        foreach (variable[v])
          if (i >= bounds[variable[v]].lo && i < bounds[variable[v]].hi)
            open = 1'b1;
        if (cuts_ordered)
          while (segment < cut.size() && cut[segment] <= i)
            segment++;
        else
          segment = segment_of(i, cut);
        if (open || !in_window[segment])
          continue;
        key = key_of(i, dropped);
        if (dropped)
          sure_dropped++;
        else
          sure_count[key]++;
      end
      content.dropped_min = sure_dropped;
      content.dropped_max = sure_dropped;
      for (int key = 0; key < KEYS; key++)
        if (key_group[key] < 0) begin
          int expected = (sure_count[key] > 65535) ? 65535 : sure_count[key];
          if (sure_count[key] > 65535)
            content.overflow_must = 1'b1;
          if (sure_count[key] == 65535)
            content.full_may = 1'b1;
          if (have_export && int'(exported[key / 4][16 * (key % 4) +: 16]) != expected) begin
            content.problem = $sformatf("window %0d export pixel %0d band %0d: expected %0d, seen %0d;%s",
                                        window_id, key / 4, key % 4, expected,
                                        int'(exported[key / 4][16 * (key % 4) +: 16]), describe_key(key));
            return content;
          end
        end
      content.overflow_may = content.overflow_must;

      // each group of open cuts on its own
      foreach (variable[g]) begin
        int     members [$];
        int     keys [$];
        int     index [];
        bit     keep [][];
        int     zone_count [int];
        longint first_signature [];
        longint total = 1;
        int     match_count = 0;
        int     best_mismatch = -1;
        int     best_key = -1;
        longint dropped_low = 0;
        longint dropped_high = 0;
        bit     overflow_all = 1'b1;
        bit     overflow_any = 1'b0;
        bit     full_any = 1'b0;

        if (group[g] != g)
          continue;
        groups++;
        foreach (variable[v])
          if (group[v] == g)
            members.push_back(v);
        for (int key = 0; key < KEYS; key++)
          if (key_group[key] == g)
            keys.push_back(key);
        foreach (members[m])
          total *= bounds[variable[members[m]]].choices();
        if (total > COMBINATIONS_MAX) begin
          content.problem = $sformatf("window %0d: %0d cut combinations in one group", window_id, total);
          return content;
        end

        keep  = new[members.size()];
        index = new[members.size()];
        foreach (members[m]) begin
          keep[m]  = new[bounds[variable[members[m]]].allowed.size()];
          index[m] = 0;
        end
        forever begin
          bit usable = 1'b1;
          foreach (members[m]) begin
            int k = variable[members[m]];
            cut[k] = bounds[k].lo + index[m];
            if (!bounds[k].allowed[index[m]])
              usable = 1'b0;
            if (m > 0 && cut[k] < cut[variable[members[m - 1]]])
              usable = 1'b0;
          end

          if (usable) begin
            longint zone_dropped = 0;
            int mismatch = 0;
            int first_key = -1;
            bit overflow = 1'b0;
            bit full = 1'b0;
            longint signature [];

            zone_count.delete();
            foreach (members[m]) begin
              boundary b = bounds[variable[members[m]]];
              int from = b.lo;
              if (m > 0 && from < bounds[variable[members[m - 1]]].hi)
                from = bounds[variable[members[m - 1]]].hi;
              for (int i = from; i < b.hi; i++) begin
                bit dropped;
                int key;
                if (!in_window[segment_of(i, cut)])
                  continue;
                key = key_of(i, dropped);
                if (dropped)
                  zone_dropped++;
                else if (zone_count.exists(key))
                  zone_count[key]++;
                else
                  zone_count[key] = 1;
              end
            end

            signature = new[keys.size()];
            foreach (keys[z]) begin
              int key = keys[z];
              int count = sure_count[key] + (zone_count.exists(key) ? zone_count[key] : 0);
              int expected = (count > 65535) ? 65535 : count;
              if (count > 65535)
                overflow = 1'b1;
              if (count == 65535)
                full = 1'b1;
              signature[z] = band_sel[key % 4] ? expected : 0;
              if (have_export && int'(exported[key / 4][16 * (key % 4) +: 16]) != expected) begin
                if (mismatch == 0)
                  first_key = key;
                mismatch++;
              end
            end

            if (mismatch > 0) begin
              if (best_mismatch < 0 || mismatch < best_mismatch) begin
                best_mismatch = mismatch;
                best_key = first_key;
              end
            end else begin
              if (match_count == 0) begin
                foreach (keys[z])
                  if (zone_count.exists(keys[z]))
                    chosen[keys[z]] = zone_count[keys[z]];
                first_signature = signature;
                dropped_low = zone_dropped;
                dropped_high = zone_dropped;
              end else if (!have_export && !dropped_only) begin
                foreach (signature[z])
                  if (signature[z] != first_signature[z]) begin
                    content.problem = $sformatf(
                      "window %0d: ambiguous events change the sky input at pixel %0d",
                      window_id, keys[z] / 4);
                    return content;
                  end
              end
              if (zone_dropped < dropped_low)
                dropped_low = zone_dropped;
              if (zone_dropped > dropped_high)
                dropped_high = zone_dropped;
              overflow_all &= overflow;
              overflow_any |= overflow;
              full_any |= full;
              foreach (members[m])
                keep[m][index[m]] = 1'b1;
              match_count++;
            end
          end

          // next combination
          begin
            int m = 0;
            while (m < members.size()) begin
              index[m]++;
              if (index[m] < bounds[variable[members[m]]].allowed.size())
                break;
              index[m] = 0;
              m++;
            end
            if (m >= members.size())
              break;
          end
        end

        if (match_count == 0) begin
          if (best_mismatch > 0)
            content.problem = $sformatf(
              "window %0d export matches no cut of the events (%0d keys off, first pixel %0d band %0d seen %0d, %0d sure);%s",
              window_id, best_mismatch, best_key / 4, best_key % 4,
              int'(exported[best_key / 4][16 * (best_key % 4) +: 16]), sure_count[best_key],
              describe_key(best_key));
          else
            content.problem = $sformatf("window %0d has no usable cut", window_id);
          return content;
        end

        // narrow the cuts to the matching combinations
        foreach (members[m])
          for (int i = 0; i < keep[m].size(); i++)
            bounds[variable[members[m]]].allowed[i] = keep[m][i];
        content.dropped_min += dropped_low;
        content.dropped_max += dropped_high;
        content.overflow_must |= overflow_all;
        content.overflow_may |= overflow_any;
        content.full_may |= full_any;
      end

      // exported shadowgram as seen, else the events' own counts
      for (int j = 0; j < PIXELS; j++)
        content.shadow[j] = have_export ? exported[j] : '0;
      if (!have_export)
        for (int key = 0; key < KEYS; key++) begin
          int count = sure_count[key] + (chosen.exists(key) ? chosen[key] : 0);
          content.shadow[key / 4][16 * (key % 4) +: 16] = (count > 65535) ? 16'hFFFF : 16'(count);
        end
      content.valid = 1'b1;
      return content;
    endfunction

    function int root_of(ref int parent [], input int v);
      while (parent[v] != v)
        v = parent[v];
      return v;
    endfunction

    function void join_groups(ref int parent [], input int a, input int b);
      int ra = root_of(parent, a);
      int rb = root_of(parent, b);
      if (ra < rb)
        parent[rb] = ra;
      else
        parent[ra] = rb;
    endfunction

    // dropped events of a window that is never reported, as a range
    function void dropped_range(int window_id, output longint low, output longint high);
      word_t none [PIXELS];
      window_content content;
      low = 0;
      high = 0;
      content = resolve(window_id, 1'b0, 1'b1, none);
      if (content.valid) begin
        low  = content.dropped_min;
        high = content.dropped_max;
      end else begin
        low  = -1;
        high = -1;
      end
    endfunction
  endclass

  class word_list;
    bit [31:0] words [$];
  endclass

  // ---------------------------------------------------------------------------
  // One enable of the block: its windows, closes and what the stream showed
  // ---------------------------------------------------------------------------
  class epoch_info;
    int                 id;
    cachalote_reference reference;
    int unsigned        window;
    realtime            enable_addr;
    realtime            enable_done;
    realtime            open_lo;
    realtime            open_hi;
    int                 window_uid [$];
    int                 closes   = 0;
    bit                 ended    = 1'b0;
    bit                 killed   = 1'b0;
    realtime            end_time = 0.0;
    bit                 broken   = 1'b0;

    // per frame, from its close
    realtime            close_lo [$];
    realtime            close_hi [$];
    bit                 export_taken [$];
    longint             ready_low_at_close [$];

    // per frame, from the stream
    frame_result        result [$];
    longint             dropped_min [$];
    longint             dropped_max [$];
    bit                 started [$];
    bit                 done [$];
    bit                 truncated [$];
    bit                 export_complete [$];
    bit                 export_cut [$];
    realtime            done_time [$];
    realtime            export_end [$];
    realtime            export_start [$];
    word_list           exports [$];

    // record timing: the cycle of close 0 once the first record has fixed it
    record_schedule     schedule;
    longint             origin     = -1;
    bit                 timing_off = 1'b0;
    int                 timed      = 0;

    function new(int number, model_config settings);
      id = number;
      reference = new();
      reference.cfg.copy_from(settings);
      window = settings.window;
      schedule = new(settings.window, settings.f1, settings.f2);
    endfunction

    function void add_frame(realtime lo, realtime hi, bit with_export, longint ready_low);
      close_lo.push_back(lo);
      close_hi.push_back(hi);
      export_taken.push_back(with_export);
      ready_low_at_close.push_back(ready_low);
      started.push_back(1'b0);
      done.push_back(1'b0);
      truncated.push_back(1'b0);
      export_complete.push_back(1'b0);
      export_cut.push_back(1'b0);
      done_time.push_back(-1.0);
      export_end.push_back(-1.0);
      export_start.push_back(-1.0);
      begin
        word_list list = new();
        exports.push_back(list);
      end
      closes++;
    endfunction

    function bit finished(int frame);
      return done[frame] || truncated[frame];
    endfunction
  endclass

endpackage
