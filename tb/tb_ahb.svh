// -----------------------------------------------------------------------------
// tb_ahb.svh                AHB master, response checks, register mirror
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam bit [11:0] A_CTRL        = 12'h000;
  localparam bit [11:0] A_STATUS      = 12'h004;
  localparam bit [11:0] A_FRAME       = 12'h008;
  localparam bit [11:0] A_DROPPED     = 12'h00C;
  localparam bit [11:0] A_OVERRUN     = 12'h010;
  localparam bit [11:0] A_MASKPTR     = 12'h014;
  localparam bit [11:0] A_WINDOW      = 12'h020;
  localparam bit [11:0] A_STACK       = 12'h024;
  localparam bit [11:0] A_BANDSEL     = 12'h028;
  localparam bit [11:0] A_EDGE0       = 12'h030;
  localparam bit [11:0] A_M2_0        = 12'h040;
  localparam bit [11:0] A_M2_1        = 12'h044;
  localparam bit [11:0] A_VFLOOR_0    = 12'h050;
  localparam bit [11:0] A_THRESH_0    = 12'h060;
  localparam bit [11:0] A_THRESH_1    = 12'h064;
  localparam bit [11:0] A_THRESH_2    = 12'h068;
  localparam bit [11:0] A_MASK        = 12'h080;
  localparam bit [11:0] A_MBIST_CTRL  = 12'h0C0;
  localparam bit [11:0] A_MBIST_CHECK = 12'h0C4;
  localparam bit [11:0] A_MBIST_STAT  = 12'h0C8;
  localparam bit [11:0] A_MBIST_FAILS = 12'h0CC;
  localparam bit [11:0] A_MBIST_BITS0 = 12'h0D0;
  localparam bit [11:0] A_MBIST_BITS1 = 12'h0D4;
  localparam bit [11:0] A_MBIST_CYC   = 12'h0D8;

  typedef enum int {R_UNMAPPED, R_CTRL, R_RO, R_CONFIG, R_MASK, R_TEST} register_class_e;

  localparam int EXPECT_OKAY   = 0;
  localparam int EXPECT_ERROR  = 1;
  localparam int EXPECT_EITHER = 2;

  function automatic register_class_e register_class(bit [11:0] addr);
    if (addr[1:0] != 2'b00)
      return R_UNMAPPED;
    case (addr)
      A_CTRL:                                  return R_CTRL;
      A_STATUS, A_FRAME, A_DROPPED, A_OVERRUN,
      A_MASKPTR:                               return R_RO;
      A_WINDOW, A_STACK, A_BANDSEL:            return R_CONFIG;
      12'h030, 12'h034, 12'h038, 12'h03C:      return R_CONFIG;
      12'h040, 12'h044, 12'h048:               return R_CONFIG;
      12'h050, 12'h054, 12'h058:               return R_CONFIG;
      12'h060, 12'h064, 12'h068:               return R_CONFIG;
      A_MASK:                                  return R_MASK;
      A_MBIST_CTRL, A_MBIST_CHECK:             return R_TEST;
      A_MBIST_STAT, A_MBIST_FAILS, A_MBIST_BITS0,
      A_MBIST_BITS1, A_MBIST_CYC:              return R_RO;
      default:                                 return R_UNMAPPED;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Mirror of the registers the bench wrote
  // ---------------------------------------------------------------------------
  model_config mirror = new();
  bit  ctrl_enable = 1'b0;
  bit  mask_known [32];

  initial
    for (int i = 0; i < 32; i++)
      mask_known[i] = 1'b0;
  int  mask_ptr = 0;
  int  busy_state = 0;          // 0 idle, 1 busy, 2 not known
  bit  test_running = 1'b0;
  bit [31:0] test_ctrl  = 32'h03FF_0000;
  bit [31:0] test_check = 32'h0000_0000;

  function automatic void mirror_reset();
    model_config fresh = new();
    for (int i = 0; i < 32; i++)
      fresh.mask_word[i] = mirror.mask_word[i];
    mirror = fresh;
    ctrl_enable = 1'b0;
    mask_ptr = 0;
    busy_state = 0;
    test_running = 1'b0;
    test_ctrl = 32'h03FF_0000;
    test_check = 32'h0000_0000;
  endfunction

  function automatic bit [31:0] config_field_mask(bit [11:0] addr);
    case (addr)
      A_WINDOW:                          return 32'h000F_FFFF;
      A_STACK:                           return 32'h0000_FFFF;
      A_BANDSEL:                         return 32'h0000_000F;
      12'h030, 12'h034, 12'h038, 12'h03C: return 32'h0000_0FFF;
      12'h040, 12'h044, 12'h048:         return 32'h0000_0FFF;
      12'h050, 12'h054, 12'h058:         return 32'h0000_FFFF;
      default:                           return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit [31:0] config_value(bit [11:0] addr);
    case (addr)
      A_WINDOW:  return 32'(mirror.window);
      A_STACK:   return {16'b0, 8'(mirror.f2), 8'(mirror.f1)};
      A_BANDSEL: return {28'b0, mirror.band_sel};
      12'h030, 12'h034, 12'h038, 12'h03C: return {20'b0, mirror.edges[(addr - 12'h030) >> 2]};
      12'h040, 12'h044, 12'h048:         return {20'b0, mirror.m2[(addr - 12'h040) >> 2]};
      12'h050, 12'h054, 12'h058:         return {16'b0, mirror.floor[(addr - 12'h050) >> 2]};
      12'h060, 12'h064, 12'h068:         return mirror.thresh[(addr - 12'h060) >> 2];
      default:   return '0;
    endcase
  endfunction

  function automatic void config_store(bit [11:0] addr, bit [31:0] value);
    case (addr)
      A_WINDOW:  mirror.window = value[19:0];
      A_STACK: begin
        mirror.f1 = value[7:0];
        mirror.f2 = value[15:8];
      end
      A_BANDSEL: mirror.band_sel = value[3:0];
      12'h030, 12'h034, 12'h038, 12'h03C: mirror.edges[(addr - 12'h030) >> 2] = value[11:0];
      12'h040, 12'h044, 12'h048:         mirror.m2[(addr - 12'h040) >> 2] = value[11:0];
      12'h050, 12'h054, 12'h058:         mirror.floor[(addr - 12'h050) >> 2] = value[15:0];
      12'h060, 12'h064, 12'h068:         mirror.thresh[(addr - 12'h060) >> 2] = value;
      default: ;
    endcase
  endfunction

  function automatic bit config_in_range(bit [11:0] addr, bit [31:0] value);
    if (addr == A_WINDOW)
      return value >= 32'd65536 && value <= 32'd524288;
    if (addr == A_STACK)
      return value[7:0] != 8'd0 && value[15:8] != 8'd0;
    return 1'b1;
  endfunction

  // core reset as the fabric side sees it: 1 in reset, 0 out, 2 near a change
  function automatic int core_reset_seen(realtime t);
    if (core_rst_n !== 1'b1)
      return (t - core_fall >= 4.0 * ahb_period) ? 1 : EXPECT_EITHER;
    if (core_rise >= 0.0 && t - core_rise < 4.0 * core_period + 6.0 * ahb_period)
      return EXPECT_EITHER;
    if (t - core_fall < 4.0 * ahb_period)
      return EXPECT_EITHER;
    return 0;
  endfunction

  function automatic int expect_access(bit write, bit [11:0] addr, bit [31:0] value, bit [2:0] size);
    register_class_e kind = register_class(addr);
    int reset_state = core_reset_seen($realtime);
    int rule = EXPECT_OKAY;
    if (reset_state == 1)
      return EXPECT_ERROR;
    if (size != 3'd2 || kind == R_UNMAPPED)
      rule = EXPECT_ERROR;
    else if (write && kind == R_RO)
      rule = EXPECT_ERROR;
    else if (write && kind == R_CTRL) begin
      if (value[0] && test_running)
        rule = EXPECT_ERROR;
      else if (value[0] && !ctrl_enable)
        rule = (busy_state == 1) ? EXPECT_ERROR : (busy_state == 2) ? EXPECT_EITHER : EXPECT_OKAY;
    end else if (write && kind == R_TEST) begin
      if (test_running || (addr == A_MBIST_CTRL && value[0] && (ctrl_enable || busy_state == 1)))
        rule = EXPECT_ERROR;
      else if (addr == A_MBIST_CTRL && value[0] && busy_state == 2)
        rule = EXPECT_EITHER;
    end else if ((write && kind == R_CONFIG) || kind == R_MASK) begin
      if (ctrl_enable || busy_state == 1)
        rule = EXPECT_ERROR;
      else if (write && kind == R_CONFIG && !config_in_range(addr, value))
        rule = EXPECT_ERROR;
      else if (busy_state == 2)
        rule = EXPECT_EITHER;
    end
    return (reset_state == EXPECT_EITHER && rule == EXPECT_OKAY) ? EXPECT_EITHER : rule;
  endfunction

  // ---------------------------------------------------------------------------
  // Master
  // ---------------------------------------------------------------------------
  bit ahb_locked = 1'b0;
  bit ahb_trace = 1'b0;

  initial
    ahb_trace = $test$plusargs("ahb_trace");

  task automatic ahb_lock();
    while (ahb_locked)
      @(posedge ahb_clk);
    ahb_locked = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_locked = 1'b0;
  endtask

  task automatic ahb_drive_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  // Runs the transfers back to back, each address phase overlapping the data
  // phase before it. A fabric reset abandons whatever is left. Inputs change
  // at the falling edge, so that no flop sees them at the rising edge where
  // they were decided.
  task automatic ahb_run(ahb_transfer list [$]);
    int next = 0;
    int data = -1;
    int waits = 0;
    @(negedge ahb_clk);
    ahb_present(list, next);
    while (next < list.size() || data >= 0) begin
      bit ready;
      @(posedge ahb_clk);
      if (ahb_rst_n !== 1'b1) begin
        for (int i = (data >= 0) ? data : next; i < list.size(); i++)
          list[i].cut = 1'b1;
        @(negedge ahb_clk);
        ahb_drive_idle();
        return;
      end
      ready = (hready === 1'b1);
      if (data >= 0) begin
        if (ready) begin
          list[data].done   = 1'b1;
          list[data].error  = (hresp === 1'b1);
          list[data].rdata  = hrdata;
          list[data].t_done = $realtime;
          if (ahb_trace)
            $display("AHB %0.1f %s 0x%03h wdata 0x%08h rdata 0x%08h %s", $realtime,
                     list[data].write ? "write" : "read ", list[data].addr, list[data].wdata,
                     hrdata, (hresp === 1'b1) ? "ERROR" : "OKAY");
          if (!list[data].write && hresp === 1'b0 && $isunknown(hrdata))
            fail($sformatf("AHB read of 0x%03h returned unknown data", list[data].addr));
          data = -1;
          waits = 0;
        end else begin
          if (hresp === 1'b0)
            list[data].wait_states++;
          if (++waits > 2000) begin
            fail($sformatf("AHB transfer to 0x%03h never completed", list[data].addr));
            list[data].cut = 1'b1;
            @(negedge ahb_clk);
            ahb_drive_idle();
            return;
          end
        end
      end
      if (ready && next < list.size()) begin
        bit accepted = list[next].trans[1];
        if (accepted) begin
          list[next].t_addr = $realtime;
          data = next;
        end else
          list[next].done = 1'b1;
        next++;
        @(negedge ahb_clk);
        if (accepted)
          hwdata = list[data].wdata;
        ahb_present(list, next);
      end else begin
        @(negedge ahb_clk);
        ahb_present(list, next);
      end
    end
  endtask

  task automatic ahb_present(ahb_transfer list [$], int next);
    if (next < list.size()) begin
      hsel   = 1'b1;
      htrans = list[next].trans;
      haddr  = list[next].addr;
      hwrite = list[next].write;
      hsize  = list[next].size;
    end else
      ahb_drive_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Response checks in every fabric cycle
  // ---------------------------------------------------------------------------
  bit ahb_in_data = 1'b0;
  bit ahb_error_first = 1'b0;
  int ahb_transfers = 0;

  always @(posedge ahb_clk) begin
    if (reset_done) begin
      if (ahb_rst_n !== 1'b1) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("AHB response in fabric reset: hreadyout %b hresp %b", hreadyout, hresp));
        ahb_in_data <= 1'b0;
        ahb_error_first <= 1'b0;
      end else begin
        automatic bit ends = 1'b0;
        if (!ahb_in_data) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("AHB idle response: hreadyout %b hresp %b", hreadyout, hresp));
        end else if (hreadyout === 1'b0) begin
          if (hresp === 1'b1)
            ahb_error_first <= 1'b1;
          else if (hresp !== 1'b0)
            fail("AHB hresp unknown in a wait state");
          else if (ahb_error_first)
            fail("AHB ERROR first cycle not followed by the second");
        end else if (hreadyout === 1'b1) begin
          if (hresp === 1'b1 && !ahb_error_first)
            fail("AHB ERROR response of one cycle");
          if (hresp === 1'b0 && ahb_error_first)
            fail("AHB ERROR first cycle ended with OKAY");
          if (hresp !== 1'b0 && hresp !== 1'b1)
            fail("AHB hresp unknown at the end of a transfer");
          ahb_error_first <= 1'b0;
          ends = 1'b1;
        end else
          fail("AHB hreadyout unknown in a data phase");
        if (hready === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1) begin
          ahb_in_data <= 1'b1;
          ahb_transfers++;
        end else if (ends || !ahb_in_data)
          ahb_in_data <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register access with expectations
  // ---------------------------------------------------------------------------
  function automatic void check_response(ahb_transfer t, int expected, string what);
    if (t.cut)
      return;
    if (expected == EXPECT_OKAY && t.error)
      fail($sformatf("%s 0x%03h: ERROR, expected OKAY", what, t.addr));
    if (expected == EXPECT_ERROR && !t.error)
      fail($sformatf("%s 0x%03h: OKAY, expected ERROR", what, t.addr));
  endfunction

  // mirror update after a transfer that took effect
  function automatic void apply_access(ahb_transfer t);
    register_class_e kind = register_class(t.addr);
    if (t.error || t.cut || t.size != 3'd2)
      return;
    // a core reset during the transfer leaves reset values whether or not it
    // took effect first
    if (core_fall > t.t_addr)
      return;
    if (t.write && kind == R_CONFIG)
      config_store(t.addr, t.wdata);
    if (t.write && t.addr == A_MBIST_CTRL) begin
      test_ctrl = t.wdata & 32'h03FF_0002;
      if (t.wdata[0])
        test_running = 1'b1;
    end
    if (t.write && t.addr == A_MBIST_CHECK)
      test_check = t.wdata & 32'h00FF_01FF;
    if (kind == R_MASK) begin
      if (t.write) begin
        mirror.mask_word[mask_ptr] = t.wdata;
        mask_known[mask_ptr] = 1'b1;
      end else if (mask_known[mask_ptr] && t.rdata !== mirror.mask_word[mask_ptr])
        fail($sformatf("MASK read of word %0d: expected 0x%08h, seen 0x%08h", mask_ptr,
                       mirror.mask_word[mask_ptr], t.rdata));
      mask_ptr = (mask_ptr + 1) % 32;
    end
  endfunction

  // Every checked access goes through one server process, so that the
  // master, its checks and the mirror exist once however many callers there are.
  ahb_transfer ahb_requests [$];
  int          ahb_posted = 0;
  int          ahb_served = 0;
  event        ahb_request;
  event        ahb_answer;

  initial
    forever begin
      ahb_transfer t;
      ahb_transfer list [$];
      while (ahb_posted == ahb_served)
        @(ahb_request);
      t = ahb_requests.pop_front();
      list.delete();
      list.push_back(t);
      ahb_lock();
      if (t.expected < 0)
        t.expected = expect_access(t.write, t.addr, t.wdata, t.size);
      ahb_run(list);
      ahb_unlock();
      check_response(t, t.expected, t.write ? "write" : "read");
      if (!t.cut && !t.error && t.write && register_class(t.addr) == R_CTRL)
        control_write_done(t);
      apply_access(t);
      if (t.compare && !t.cut && !t.error && ((t.rdata ^ t.compare_value) & t.compare_care) != 0)
        fail($sformatf("read %s 0x%03h: expected 0x%08h (care 0x%08h), seen 0x%08h", t.what, t.addr,
                       t.compare_value, t.compare_care, t.rdata));
      ahb_served++;
      -> ahb_answer;
    end

  task automatic post_access(ahb_transfer t);
    int ticket;
    ahb_requests.push_back(t);
    ticket = ++ahb_posted;
    -> ahb_request;
    while (ahb_served < ticket)
      @(ahb_answer);
  endtask

  task automatic access(bit write, bit [11:0] addr, bit [31:0] value, output ahb_transfer t,
                        input int expected = -1, input bit [2:0] size = 3'd2);
    t = new();
    t.write    = write;
    t.addr     = addr;
    t.wdata    = value;
    t.size     = size;
    t.expected = expected;
    post_access(t);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] value, int expected = -1);
    ahb_transfer t;
    access(1'b1, addr, value, t, expected);
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value, input int expected = -1);
    ahb_transfer t;
    access(1'b0, addr, '0, t, expected);
    value = t.rdata;
  endtask

  // the slave's own refusals answer ERROR with no wait state
  task automatic prompt_error(bit write, bit [11:0] addr, bit [31:0] value, bit [2:0] size = 3'd2);
    ahb_transfer t;
    access(write, addr, value, t, EXPECT_ERROR, size);
    if (!t.cut && t.error && t.wait_states != 0)
      fail($sformatf("%s of 0x%03h size %0d: ERROR after %0d wait states, expected none",
                     write ? "write" : "read", addr, size, t.wait_states));
  endtask

  // read and compare the bits in `care`
  task automatic reg_check(bit [11:0] addr, bit [31:0] expected, bit [31:0] care = 32'hFFFF_FFFF,
                           string what = "");
    ahb_transfer t = new();
    t.addr          = addr;
    t.compare       = 1'b1;
    t.compare_value = expected;
    t.compare_care  = care;
    t.what          = what;
    post_access(t);
  endtask

  task automatic check_config_registers(string what);
    bit [11:0] addresses [$] = '{A_WINDOW, A_STACK, A_BANDSEL, 12'h030, 12'h034, 12'h038, 12'h03C,
                                12'h040, 12'h044, 12'h048, 12'h050, 12'h054, 12'h058, 12'h060,
                                12'h064, 12'h068};
    foreach (addresses[i])
      reg_check(addresses[i], config_value(addresses[i]), 32'hFFFF_FFFF, what);
  endtask
