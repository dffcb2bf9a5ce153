// ----------------------------------------------------------------------------
// llrf_core_tb.sv   self-checking top-level testbench of llrf_core
// ----------------------------------------------------------------------------

module llrf_core_tb;

  import llrf_pkg::*;
  import llrf_model::*;

  localparam int  LATENCY       = 24;
  localparam int  DIAG_LATENCY  = 16;
  localparam real PCLK_PERIOD   = 20.0;
  localparam real PCLK_PHASE    = 3.291;
  localparam real APB_SKEW      = 2.5;
  localparam int  SNAPSHOT_WAIT = 34;
  localparam int  APB_LIMIT     = 4000;
  localparam int  COMMIT_LIMIT  = 16;
  localparam int  PASS_SLACK    = 128;
  localparam real PASS_MARGIN   = 200.0;
  localparam int  CORE_RELEASE  = 3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk         = 0;
  logic         rst_n       = 0;
  logic [111:0] adc_data    = '0;
  logic         adc_valid   = 0;
  logic         trig_pulse  = 0;
  logic [31:0]  dac_data;
  logic         dac_valid;
  logic [63:0]  diag_data;
  logic         diag_valid;
  logic         pclk        = 0;
  logic         presetn     = 0;
  logic [15:0]  apb_paddr   = '0;
  logic         apb_psel    = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite  = 0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode   = 0;
  logic         scan_en     = 0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  llrf_core dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .trig_pulse  (trig_pulse),
    .dac_data    (dac_data),
    .dac_valid   (dac_valid),
    .diag_data   (diag_data),
    .diag_valid  (diag_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  llrf_ref model = new();

  // ==========================================================================
  // Clocks, errors and watchdog
  // ==========================================================================

  real     clk_period = 8.695;
  longint  edge_count = 0;
  realtime edge_time  = 0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = real'($rtoi(clk_period * 500.0)) / 1000.0;
    forever begin
      #(clk_period - high);
      clk        = 1;
      edge_count = edge_count + 1;
      edge_time  = $realtime;
      #(high);
      clk = 0;
    end
  end

  // The APB clock starts at an odd phase to the core clock
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // Errors are counted in a class, whose methods Verilator keeps out of line
  class error_log;
    int count = 0;
    function void fail(string text);
      count++;
      $display("ERROR at %0.3f ns: %s", $realtime, text);
      if (count >= 10) begin
        $display("BENCH FAIL after %0d errors", count);
        $finish;
      end
    endfunction
  endclass

  error_log log_errors = new();
  real      watchdog_ns = 0.0;

  function automatic void fail(string text);
    log_errors.fail(text);
  endfunction

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("ERROR watchdog expired at %0.3f ns", $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Synthetic cavity probes
  // ==========================================================================

  real    amplitude [8] = '{5600.0, 5900.0, 6100.0, 5400.0, 5750.0, 6000.0, 5500.0, 5850.0};
  real    phase_deg [8] = '{12.0, -37.0, 65.0, 140.0, -100.0, 20.0, -160.0, 95.0};
  real    envelope      = 0.05;
  real    idle_level    = 0.05;
  longint sample_index  = 0;
  int     frame_offset  = 0;
  bit     probe_fixed   = 0;
  int     probe_level   = 0;

  function automatic bit [111:0] random_word();
    return {$urandom(), $urandom(), $urandom(), 16'($urandom())};
  endfunction

  function automatic bit [111:0] make_samples(bit pulse_on);
    bit [111:0] word;
    real        target = pulse_on ? 1.0 : idle_level;
    real        step   = 1.0 / 512.0;
    if (envelope < target)
      envelope = envelope + step > target ? target : envelope + step;
    else if (envelope > target)
      envelope = envelope - step < target ? target : envelope - step;
    for (int k = 0; k < 8; k++) begin
      real angle = 2.0 * 3.14159265358979 * (3.0 / 8.0) * real'(sample_index % 8) + phase_deg[k] * 3.14159265358979 / 180.0;
      int  value = $rtoi($floor(envelope * amplitude[k] * $cos(angle) + 0.5)) + int'($urandom_range(16, 0)) - 8;
      if (value > 8191)
        value = 8191;
      if (value < -8192)
        value = -8192;
      if (probe_fixed)
        value = probe_level;
      word[14*k +: 14] = value[13:0];
    end
    sample_index++;
    return word;
  endfunction

  // ==========================================================================
  // Strobes, trigger and pulse tracking
  // ==========================================================================

  typedef enum int {P_IDLE, P_ARMED, P_RUN, P_DONE} pulse_state_t;

  int           rate            = 2;
  bit           strobe_run      = 0;
  bit           strobe_pause    = 0;
  int           strobe_interval = 2;
  int           strobe_jitter   = 0;
  longint       next_strobe     = 0;
  bit           junk_idle       = 1;
  longint       fast_edges [$];
  longint       trig_edge       = -1;
  int           trig_extra      = 0;
  longint       trig_level_end  = -1;
  bit           trig_accept     = 0;
  bit           trig_counts     = 1;

  longint       core_live_edge  = 0;

  pulse_state_t p_state         = P_IDLE;
  longint       p_trigger       = 0;
  int           p_length        = 1;
  int           p_fill          = 0;
  bit [895:0]   p_buffer        = '0;
  bit           snap_unknown    = 0;
  bit [895:0]   win_data  [$];
  longint       win_e0    [$];
  realtime      win_start [$];
  realtime      win_end   [$];
  bit [31:0]    sp_snap   [$];
  bit [31:0]    ff_snap   [$];
  int           win_count       = 0;

  // The core samples strobes and triggers from the edge after its release edge
  function automatic bit core_takes(longint edge_number);
    return rst_n && edge_number >= core_live_edge;
  endfunction

  function automatic void take_trigger(longint edge_number);
    if (trig_accept) begin
      if (p_state != P_IDLE)
        fail("bench: an accepted trigger was planned while a pulse is tracked");
      p_state      = P_ARMED;
      p_trigger    = edge_number;
      p_length     = int'(model.shadow.pulse_len_m1) + 1;
      p_fill       = 0;
      snap_unknown = 0;
      win_count    = 0;
      win_data.delete();
      win_e0.delete();
      win_start.delete();
      win_end.delete();
      sp_snap.delete();
      ff_snap.delete();
    end else if (trig_counts && core_takes(edge_number)) begin
      model.events[EV_TRIG_IGNORED] = 1;
    end
    trig_edge = -1;
  endfunction

  function automatic void track_strobe(longint edge_number, bit [111:0] data, int position, realtime t);
    if (p_state == P_ARMED && edge_number > p_trigger && position == 0) begin
      p_state = P_RUN;
      p_fill  = 0;
    end
    if (p_state != P_RUN)
      return;

    // Slot words as the sequencer holds them at the start of the slot
    if (p_fill == 0) begin
      win_start.push_back(t);
      if (win_count % 8 == 0) begin
        int s = win_count / 8;
        sp_snap.push_back(model.sp[s]);
        ff_snap.push_back(model.ff[s]);
        if (!model.sp_known[s] || !model.ff_known[s])
          snap_unknown = 1;
      end
    end

    p_buffer[112*p_fill +: 112] = data;
    p_fill++;
    if (p_fill == 8) begin
      win_data.push_back(p_buffer);
      win_e0.push_back(edge_number);
      win_end.push_back(t);
      win_count++;
      p_fill = 0;
      if (win_count == 8 * p_length)
        p_state = P_DONE;
    end
  endfunction

  function automatic void drive_core_inputs();
    longint  next_edge = edge_count + 1;
    realtime next_time = edge_time + clk_period;
    bit      regular   = strobe_run && !strobe_pause && next_edge >= next_strobe;
    bit      fast      = 0;

    while (fast_edges.size() > 0 && fast_edges[0] < next_edge)
      void'(fast_edges.pop_front());
    if (fast_edges.size() > 0 && fast_edges[0] == next_edge) begin
      fast = 1;
      void'(fast_edges.pop_front());
    end

    // A level of 1 + trig_extra cycles; only its first trigger can be accepted
    trig_pulse = 0;
    if (next_edge == trig_edge) begin
      trig_pulse     = 1;
      trig_level_end = next_edge + trig_extra;
      trig_extra     = 0;
      take_trigger(next_edge);
    end else if (next_edge <= trig_level_end) begin
      trig_pulse = 1;
      if (core_takes(next_edge))
        model.events[EV_TRIG_IGNORED] = 1;
    end

    if (regular || fast) begin
      bit [111:0] data = regular ? make_samples(p_state == P_ARMED || p_state == P_RUN) : random_word();
      int         position;
      adc_valid = 1;
      adc_data  = data;
      if (regular)
        next_strobe = next_edge + strobe_interval + (strobe_jitter > 0 ? int'($urandom_range(strobe_jitter, 0)) : 0);
      if (core_takes(next_edge) && model.strobe(next_edge, position)) begin
        if (regular)
          frame_offset = int'(((sample_index - 1 - longint'(position)) % 8 + 8) % 8);
        track_strobe(next_edge, data, position, next_time);
      end
    end else begin
      adc_valid = 0;
      if (junk_idle)
        adc_data = random_word();
    end
  endfunction

  // Inputs change a quarter period after the edge, away from both edges
  always @(posedge clk) begin
    #(clk_period / 4.0);
    drive_core_inputs();
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  typedef struct {
    longint    edge_number;
    bit [32:0] value;
  } dac_event_t;

  typedef struct {
    longint    edge_number;
    bit [63:0] value;
  } diag_event_t;

  dac_event_t  dac_log  [$];
  diag_event_t diag_log [$];
  bit [32:0]   dac_last    = '0;
  int          dac_faults  = 0;
  bit [63:0]   diag_last   = '0;
  bit          monitor_on  = 0;
  int          reset_edges = 0;
  bit          reset_flagged = 0;

  // Outputs are read in the middle of the cycle, so an entry of edge e holds the value after edge e
  function automatic void watch_outputs();
    bit [32:0] dac_now = {dac_valid, dac_data};

    // The drive word is 0 whenever dac_valid is 0, and the reset clears both at once
    if (!dac_valid && dac_data != 0) begin
      if (dac_faults++ == 0)
        fail($sformatf("dac_data is %h with dac_valid 0 after edge %0d", dac_data, edge_count));
    end
    if (!rst_n && dac_now != 0) begin
      if (dac_faults++ == 0)
        fail($sformatf("dac_data %h and dac_valid %b not 0 in a core reset after edge %0d", dac_data, dac_valid, edge_count));
    end

    // dac_valid rises with the word of update 0 and falls with the idle word or a reset
    if (dac_valid && !dac_last[32]) begin
      if (!((p_state == P_RUN || p_state == P_DONE) && win_count > 0 && edge_count == win_e0[0] + LATENCY))
        if (dac_faults++ == 0)
          fail($sformatf("dac_valid rose at edge %0d, not with the word of update 0 of a tracked pulse", edge_count));
    end
    if (!dac_valid && dac_last[32] && rst_n) begin
      if (!(p_state == P_DONE && win_count > 0 && edge_count == win_e0[win_count - 1] + LATENCY + 8 * rate))
        if (dac_faults++ == 0)
          fail($sformatf("dac_valid fell at edge %0d, before the idle word of the pulse", edge_count));
    end

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 3 && !reset_flagged && (dac_now != 0 || diag_valid || diag_data != 0)) begin
        fail($sformatf("outputs not 0 during core reset: dac %h valid %b diag %h valid %b",
                       dac_data, dac_valid, diag_data, diag_valid));
        reset_flagged = 1;
      end
    end else begin
      reset_edges   = 0;
      reset_flagged = 0;
    end

    if (dac_now != dac_last) begin
      dac_log.push_back('{edge_count, dac_now});
      dac_last = dac_now;
    end

    if (diag_valid) begin
      diag_log.push_back('{edge_count, diag_data});
      diag_last = diag_data;
    end else if (diag_data != diag_last) begin
      if (rst_n)
        fail($sformatf("diag_data changed from %h to %h without diag_valid", diag_last, diag_data));
      diag_last = diag_data;
    end
  endfunction

  always @(negedge clk) begin
    if (monitor_on)
      watch_outputs();
  end

  // Asynchronous clear of the drive, checked before the next clock edge
  always @(negedge rst_n) begin
    if (monitor_on) begin
      #(1.0);
      if (dac_valid || dac_data != 0)
        if (dac_faults++ == 0)
          fail($sformatf("dac_data %h and dac_valid %b not cleared 1 ns after rst_n fell", dac_data, dac_valid));
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  realtime apb_point   = -1.0;
  bit      apb_busy    = 0;
  bit      apb_aborted = 0;

  task automatic apb_align();
    @(posedge pclk);
    #(APB_SKEW);
    apb_point = $realtime;
  endtask

  // Transfers run in one process of their own. Verilator copies a task body
  // into every caller, so the bus sequence is kept out of the tasks that tests call.
  bit        req_write   = 0;
  bit [15:0] req_address = '0;
  bit [31:0] req_wdata   = '0;
  bit        req_drive   = 0;
  int        req_count   = 0;
  bit [31:0] rsp_rdata   = '0;
  bit        rsp_error   = 0;
  int        rsp_cycles  = 0;
  int        rsp_count   = 0;

  initial begin
    forever begin
      wait (req_count != rsp_count);
      apb_aborted = 0;
      rsp_rdata   = 0;
      rsp_error   = 0;
      rsp_cycles  = 0;
      if ($realtime != apb_point)
        apb_align();

      apb_paddr   = req_address;
      apb_pwrite  = req_write;
      apb_pwdata  = req_write || req_drive ? req_wdata : $urandom();
      apb_psel    = 1;
      apb_penable = 0;
      @(posedge pclk);
      #(APB_SKEW);
      apb_penable = 1;

      forever begin
        @(negedge pclk);
        if (!presetn) begin
          apb_aborted = 1;
          break;
        end
        rsp_cycles++;
        if (apb_pready) begin
          rsp_rdata = apb_prdata;
          rsp_error = apb_pslverr;
          break;
        end
        if (rsp_cycles >= APB_LIMIT) begin
          $display("ERROR at %0.3f ns: APB access to %h not answered in %0d pclk cycles", $realtime, req_address, rsp_cycles);
          $display("BENCH FAIL APB access hung");
          $finish;
        end
      end

      @(posedge pclk);
      #(APB_SKEW);
      apb_point   = $realtime;
      apb_psel    = 0;
      apb_penable = 0;
      apb_pwrite  = 0;
      apb_paddr   = 16'($urandom());
      apb_pwdata  = $urandom();
      rsp_count   = req_count;
    end
  end

  // One transfer from a drive point; cycles counts the access phase
  task automatic apb_xfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error, output int cycles);
    if (apb_busy)
      fail("bench: overlapping APB accesses");
    apb_busy    = 1;
    req_write   = write;
    req_address = address;
    req_wdata   = wdata;
    req_count++;
    wait (rsp_count == req_count);
    rdata    = rsp_rdata;
    error    = rsp_error;
    cycles   = rsp_cycles;
    apb_busy = 0;
  endtask

  // A read whose PWDATA carries a command word
  task automatic cmd_read(input bit [31:0] command);
    bit [31:0] rdata;
    bit        error;
    int        cycles;
    req_drive = 1;
    apb_xfer(0, REG_CMD, command, rdata, error, cycles);
    req_drive = 0;
    if (error || rdata != 0)
      fail($sformatf("read of CMD with PWDATA %h ended with pslverr %b and data %h", command, error, rdata));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    int cycles;
    apb_xfer(0, address, 0, data, error, cycles);
    if (!apb_aborted && error != expect_error)
      fail($sformatf("read of %h ended with pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data, input bit expect_error = 0);
    bit [31:0] rdata;
    bit        error;
    int        cycles;
    apb_xfer(1, address, data, rdata, error, cycles);
    if (!apb_aborted && error != expect_error)
      fail($sformatf("write of %h to %h ended with pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what = "");
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h %s reads %h, expected %h", address, what, data, expected));
  endtask

  task automatic cfg_write(input bit [15:0] address, input bit [31:0] data);
    reg_write(address, data);
    model.config_write(address, data);
  endtask

  task automatic cfg_expect(input bit [15:0] address);
    reg_expect(address, model.config_value(address), "(configuration)");
  endtask

  task automatic cfg_expect_all();
    cfg_expect(REG_CTRL);
    for (bit [15:0] address = REG_PULSE_LEN; address <= REG_FIR_H23; address += 4)
      cfg_expect(address);
    for (bit [15:0] address = REG_DEMOD_COEF; address <= REG_CAL_GAIN + 16'h1C; address += 4)
      cfg_expect(address);
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================

  function automatic bit [15:0] table_address(area_t area, int s);
    bit [15:0] base = area == AREA_SP ? WIN_SP : area == AREA_FF ? WIN_FF : WIN_ER;
    return base + 16'(4 * s);
  endfunction

  function automatic string table_name(area_t area);
    return area == AREA_SP ? "SP" : area == AREA_FF ? "FF" : "ER";
  endfunction

  task automatic tbl_write(input area_t area, input int s, input bit [31:0] data,
                           input bit expect_error = 0, input bit to_model = 1);
    bit [31:0] rdata;
    bit        error;
    int        cycles;
    apb_xfer(1, table_address(area, s), data, rdata, error, cycles);
    if (error != expect_error)
      fail($sformatf("write of %s[%0d] ended with pslverr %b, expected %b", table_name(area), s, error, expect_error));
    if (!error && to_model)
      model.table_write(area, s, data);
  endtask

  task automatic tbl_read(input area_t area, input int s, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    int cycles;
    apb_xfer(0, table_address(area, s), 0, data, error, cycles);
    if (error != expect_error)
      fail($sformatf("read of %s[%0d] ended with pslverr %b, expected %b", table_name(area), s, error, expect_error));
  endtask

  task automatic tbl_expect(input area_t area, input int s);
    bit [31:0] data;
    bit [31:0] expected;
    tbl_read(area, s, data);
    checked_words++;
    if (!model.table_read(area, s, expected))
      fail($sformatf("bench: %s[%0d] is checked but its value is not known", table_name(area), s));
    else if (data !== expected)
      fail($sformatf("%s[%0d] reads %h, expected %h", table_name(area), s, data, expected));
  endtask

  function automatic bit [31:0] sp_word(int s);
    int i = 11560 + (s * 37) % 61 - 30;
    int q = -150 + (s % 16) * 4;
    return {16'(q), 16'(i)};
  endfunction

  function automatic bit [31:0] ff_word(int s);
    int i = 3000 + (s % 128) * 3;
    int q = -800 + (s % 32) * 5;
    return {16'(q), 16'(i)};
  endfunction

  function automatic bit [31:0] er_word(int s);
    return {16'(s * 7 - 900), 16'(1200 - s * 5)};
  endfunction

  task automatic fill_tables(input int first, input int count);
    for (int s = first; s < first + count; s++) begin
      tbl_write(AREA_SP, s, sp_word(s));
      tbl_write(AREA_FF, s, ff_word(s));
    end
  endtask

  // ==========================================================================
  // Configuration, commit and status
  // ==========================================================================

  function automatic bit [31:0] demod_word(int p);
    real angle = 2.0 * 3.14159265358979 * 3.0 / 8.0 * real'(p);
    int  c     = $rtoi($floor(4096.0 * $cos(angle) + 0.5));
    int  s     = $rtoi($floor(-4096.0 * $sin(angle) + 0.5));
    return {16'(s), 16'(c)};
  endfunction

  function automatic bit [31:0] cal_word(int k);
    real gain  = 5750.0 / amplitude[k];
    real angle = phase_deg[k] * 3.14159265358979 / 180.0;
    int  gr    = $rtoi($floor(16384.0 * gain * $cos(angle) + 0.5));
    int  gi    = $rtoi($floor(-16384.0 * gain * $sin(angle) + 0.5));
    return {16'(gi), 16'(gr)};
  endfunction

  // Full configuration; unused bits are written as ones to show that they read 0
  task automatic program_block(input bit [7:0] mask, input int length, input bit learn, input int advance);
    for (int p = 0; p < 8; p++)
      cfg_write(REG_DEMOD_COEF + 16'(4 * p), demod_word(p));
    for (int k = 0; k < 8; k++)
      cfg_write(REG_CAL_GAIN + 16'(4 * k), cal_word(k));
    cfg_write(REG_CHAN_MASK,  {24'hFFFFFF, mask});
    cfg_write(REG_PULSE_LEN,  {21'h1FFFFF, 11'(length - 1)});
    cfg_write(REG_KP,         {16'hFFFF, 16'h0337});
    cfg_write(REG_KI,         {16'hFFFF, 16'h00A5});
    cfg_write(REG_INT_LIMIT,  {15'h7FFF, 17'h05F3B});
    cfg_write(REG_MIMO_11,    {16'hFFFF, 16'h3E17});
    cfg_write(REG_MIMO_12,    {16'hFFFF, 16'h02E9});
    cfg_write(REG_MIMO_21,    {16'hFFFF, 16'hFD13});
    cfg_write(REG_MIMO_22,    {16'hFFFF, 16'h3E4B});
    cfg_write(REG_LEARN_ADV,  {27'h7FFFFFF, 5'(advance)});
    cfg_write(REG_LEARN_GAIN, {16'hFC37, 16'h2019});
    cfg_write(REG_FIR_H01,    {16'h17E5, 16'h2FC3});
    cfg_write(REG_FIR_H23,    {16'h01F7, 16'h082D});
    cfg_write(REG_CTRL,       {31'h7FFFFFFF, learn});
  endtask

  // Proportional gain near 4, so that one LSB of the vector sum moves the drive word
  task automatic high_gain();
    cfg_write(REG_KP,        32'h0000_3FF7);
    cfg_write(REG_KI,        32'h0000_0FF3);
    cfg_write(REG_INT_LIMIT, 32'h0000_0813);
  endtask

  // Coefficients whose bits repeat every three places. Together they give
  // every radix-4 Booth digit window in every digit position, so each
  // coefficient multiplier meets all eight digit patterns in eight commits.
  localparam bit [15:0] BOOTH_SET [8] = '{16'h0000, 16'h9249, 16'h2492, 16'hB6DB,
                                         16'h4924, 16'hDB6D, 16'h6DB6, 16'hFFFF};

  // Error words for a pulse with no channel included, where the error is
  // four times the setpoint. Magnitudes from 64 to 20,000 let a changed
  // low digit pass the product's dropped bits and a high digit stay clear
  // of the limits.
  function automatic bit [31:0] sweep_sp_word(int s);
    int i [8] = '{16, -16, 120, -120, 900, -900, 5000, -5000};
    int q [8] = '{-24, 60, -300, 250, -2000, 1800, 40, -40};
    return {16'(q[s % 8]), 16'(i[s % 8])};
  endfunction

  // New filter, gain and advance for a pass
  task automatic new_learning(input int advance);
    cfg_write(REG_LEARN_ADV,  32'(advance));
    cfg_write(REG_LEARN_GAIN, {16'h0A1F, 16'h31C5});
    cfg_write(REG_FIR_H01,    {16'h1C3B, 16'h26E9});
    cfg_write(REG_FIR_H23,    {16'hFA17, 16'h0B5D});
  endtask

  task automatic commit(input bit expect_accept, input bit learn_start = 0);
    bit [31:0] rdata;
    bit        error;
    int        cycles;
    apb_xfer(1, REG_CMD, {30'h29696969, learn_start, !learn_start}, rdata, error, cycles);
    if (cycles > COMMIT_LIMIT)
      fail($sformatf("commit answered after %0d pclk cycles, limit %0d", cycles, COMMIT_LIMIT));
    if (error == expect_accept)
      fail($sformatf("commit ended with pslverr %b, expected %b", error, !expect_accept));
    if (!error) begin
      model.commit();
      if (learn_start)
        model.learn_pass(int'(model.shadow.pulse_len_m1) + 1);
    end
  endtask

  task automatic expect_events();
    repeat (SNAPSHOT_WAIT) @(posedge pclk);
    reg_expect(REG_EVENTS, {28'd0, model.events}, "(EVENTS)");
  endtask

  task automatic expect_pulse_count();
    repeat (SNAPSHOT_WAIT) @(posedge pclk);
    reg_expect(REG_PULSE_COUNT, 32'(model.pulse_count), "(PULSE_COUNT)");
  endtask

  // The four-phase handshake may still be returning to idle just after an
  // access, so HANDSHAKE_BUSY alone is given up to eight more reads to clear
  task automatic expect_status(input bit [31:0] expected, input string what);
    bit [31:0] status;
    int        polls = 0;
    reg_read(REG_STATUS, status);
    while (status == (expected | 32'h10) && polls < 8) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (status !== expected)
      fail($sformatf("STATUS %s reads %h, expected %h", what, status, expected));
  endtask

  // Waits until no pulse, pass or handshake is seen twice in a row
  task automatic wait_quiet();
    bit [31:0] status;
    int        quiet = 0;
    int        polls = 0;
    while (quiet < 2) begin
      reg_read(REG_STATUS, status);
      quiet = (status & 32'h1C) == 0 ? quiet + 1 : 0;
      if (quiet == 1)
        repeat (4) @(posedge pclk);
      if (++polls > 20000) begin
        $display("ERROR block never became quiet, STATUS %h", status);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Reload after a core reset: configuration valid and no handshake
  task automatic wait_valid();
    bit [31:0] status;
    int        polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (++polls > 2000) begin
        $display("ERROR configuration never became valid, STATUS %h", status);
        $display("BENCH FAIL");
        $finish;
      end
    end while ((status & 32'h13) != 32'h01);
  endtask

  // Core side out of reset. The reload copies the APB registers but leaves
  // the configuration invalid until the host commits.
  task automatic wait_core_up();
    bit [31:0] status;
    int        polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (++polls > 2000) begin
        $display("ERROR core never left reset, STATUS %h", status);
        $display("BENCH FAIL");
        $finish;
      end
    end while (status[1]);
    model.reload();
    model.cfg_valid = 0;
  endtask

  // The reload has ended well within 40 pclk cycles
  task automatic expect_invalid_after_reload();
    repeat (40) @(posedge pclk);
    expect_status(32'h00, "after the reload of a core reset");
  endtask

  // A core reset leaves the tables undefined, so words read back after one
  // are reported, not checked
  int reset_table_notes = 0;

  function automatic void table_after_reset(string text);
    reset_table_notes++;
    if (reset_table_notes <= 8)
      $display("NOTE after a core reset: %s", text);
  endfunction

  task automatic note_table_word(input area_t area, input int s);
    bit [31:0] data;
    bit [31:0] earlier;
    tbl_read(area, s, data);
    void'(model.table_read(area, s, earlier));
    $display("NOTE %s[%0d] reads %h after a core reset, %h before it", table_name(area), s, data, earlier);
  endtask

  task automatic forget_tables();
    for (int s = 0; s < TABLE_WORDS; s++) begin
      model.table_forget(AREA_SP, s);
      model.table_forget(AREA_FF, s);
      model.table_forget(AREA_ER, s);
    end
  endtask

  // Demodulation coefficients for the window position as it now stands
  // against the probe phase
  task automatic calibrate();
    for (int p = 0; p < 8; p++)
      cfg_write(REG_DEMOD_COEF + 16'(4 * p), demod_word(p + frame_offset));
  endtask

  // Host steps after a core reset: the configuration is invalid and triggers
  // are ignored, then SP and FF are rewritten, the calibration loaded and
  // the configuration committed
  task automatic recover(input int slots, input bit check_invalid = 1);
    bit [31:0] events;
    wait_core_up();
    if (check_invalid) begin
      expect_invalid_after_reload();
      ignored_trigger();
      repeat (8) @(posedge clk);
      if (dac_log.size() != 0)
        fail($sformatf("a trigger before the first commit after a core reset drove %h at edge %0d",
                       dac_log[0].value, dac_log[0].edge_number));
    end
    forget_tables();
    fill_tables(0, slots);
    calibrate();
    commit(1);
  endtask

  // Passes with one advance differ by two cycles a slot
  int pass_overhead [int];
  int pass_length   [int];

  task automatic check_pass_cycles(input int length, input realtime rise, input realtime fall, output int cycles);
    bit [31:0] data;
    repeat (SNAPSHOT_WAIT) @(posedge pclk);
    reg_read(REG_PASS_CYCLES, data);
    cycles = int'(data);
    if (pass_overhead.exists(model.shadow.learn_adv) && cycles - 2 * length != pass_overhead[model.shadow.learn_adv])
      fail($sformatf("PASS_CYCLES %0d for %0d slots is not two cycles a slot from an earlier pass of %0d cycles over %0d slots",
                     cycles, length, pass_overhead[model.shadow.learn_adv] + 2 * pass_length[model.shadow.learn_adv],
                     pass_length[model.shadow.learn_adv]));
    pass_overhead[model.shadow.learn_adv] = cycles - 2 * length;
    pass_length[model.shadow.learn_adv]   = length;
    if (data[31:16] != 0 || cycles < 2 * length || cycles > 2 * length + PASS_SLACK)
      fail($sformatf("PASS_CYCLES %0d for %0d slots, expected %0d to %0d", cycles, length, 2 * length, 2 * length + PASS_SLACK));
    if (rise > 0.0 && fall > rise) begin
      real seen = fall - rise;
      real told = real'(cycles) * clk_period;
      if (seen - told > PASS_MARGIN || told - seen > PASS_MARGIN)
        fail($sformatf("PASS_CYCLES gives %0.1f ns but STATUS.LEARN_ACTIVE was seen for %0.1f ns", told, seen));
      $display("NOTE pass of %0d slots: PASS_CYCLES %0d (%0.1f ns), STATUS.LEARN_ACTIVE seen for %0.1f ns", length, cycles, told, seen);
    end else begin
      $display("NOTE pass of %0d slots: PASS_CYCLES %0d", length, cycles);
    end
  endtask

  // Polls STATUS from the end of the last window through the learning pass.
  // With disturb set, a trigger, an accepted-looking trigger and a learning
  // start are sent once the pass is seen; all three must leave it alone.
  task automatic watch_pass(output realtime rise, output realtime fall, input bit disturb = 0);
    bit [31:0] status;
    int        quiet = 0;
    rise = 0.0;
    fall = 0.0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[3] && rise == 0.0) begin
        rise = $realtime;
        if (disturb) begin
          ignored_trigger();
          start_pulse(3, 0);
          commit(0, 1);
        end
      end
      if (!status[3] && rise > 0.0) begin
        fall = $realtime;
        break;
      end
      quiet = (status & 32'h0C) == 0 ? quiet + 1 : 0;
      if (quiet >= 8 && p_state == P_IDLE)
        break;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint reset_edge = 0;

  task automatic core_reset_assert();
    @(posedge clk);
    #(1.3);
    rst_n      = 0;
    reset_edge = edge_count;
    model.core_reset();
    if (p_state == P_ARMED || p_state == P_RUN)
      p_state = P_DONE;
  endtask

  task automatic core_reset_at(input longint edge_number);
    if (edge_count >= edge_number)
      fail("bench: a core reset was planned for an edge that has passed");
    wait (edge_count >= edge_number - 1);
    core_reset_assert();
  endtask

  // Release at a pclk drive point, so that the next APB transfer has its setup
  // phase in the first pclk cycle after the reset
  task automatic core_reset_release();
    strobe_pause = 1;
    repeat (3) @(posedge clk);
    apb_align();
    rst_n = 1;
    core_live_edge = edge_count + CORE_RELEASE + 1;
    model.core_reset();
    fork
      begin
        repeat (8) @(posedge clk);
        strobe_pause = 0;
      end
    join_none
  endtask

  // Releases rst_n 1.3 ns after a clk edge, with a strobe on the release edge
  // and a trigger on it or one edge later. Regular strobes start one edge
  // after the release edge, so a strobe taken on the release edge makes the
  // next one fast and moves every window position by one.
  task automatic core_release_probe(input bit trigger_late, output longint release_edge);
    strobe_pause = 1;
    @(posedge clk);
    #(1.3);
    rst_n          = 1;
    release_edge   = edge_count + CORE_RELEASE;
    core_live_edge = release_edge + 1;
    model.core_reset();
    fast_edges.push_back(release_edge);
    next_strobe  = release_edge + 1;
    strobe_pause = 0;
    trigger_at(trigger_late ? release_edge + 1 : release_edge, 0);
  endtask

  // rst_n low for exactly one clk period, from 1.3 ns after edge_number to
  // 1.3 ns after the next edge, so release edge 3 is edge_number + 4. With a
  // trigger level, a strobe is also put on edge 3 ahead of regular strobes
  // from edge 4, and the level starts on edge 3.
  task automatic short_core_reset(input longint edge_number, input int trigger_cycles);
    longint release_edge;
    core_reset_at(edge_number);
    @(posedge clk);
    #(1.3);
    rst_n          = 1;
    release_edge   = edge_count + CORE_RELEASE;
    core_live_edge = release_edge + 1;
    model.core_reset();
    if (trigger_cycles > 0) begin
      fast_edges.push_back(release_edge);
      next_strobe = release_edge + 1;
      trig_extra  = trigger_cycles - 1;
      trigger_at(release_edge, 0);
    end
  endtask

  // APB transfer with a one-period core reset `offset` edges after E0, the
  // first clk edge after the pclk edge that samples its setup phase. Its
  // request is registered on pclk no earlier than that pclk edge and passes
  // two flops, so the core can act on it at E0 + 2 at the earliest.
  localparam int RESET_LEAD  = 3;
  localparam int TABLE_WAITS = 16;

  task automatic xfer_across_reset(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                                   input int offset, input int trigger_cycles,
                                   output bit error, output int cycles);
    bit [31:0] rdata;
    realtime   setup_end;
    longint    reset_at;

    apb_align();
    setup_end = apb_point + real'(RESET_LEAD + 1) * PCLK_PERIOD - APB_SKEW;
    reset_at  = first_edge_after(setup_end) + longint'(offset);
    fork
      begin
        repeat (RESET_LEAD) apb_align();
        apb_xfer(write, address, wdata, rdata, error, cycles);
      end
      short_core_reset(reset_at, trigger_cycles);
    join
  endtask

  // Table write cut by a one-period core reset. A reset that holds the core
  // at E0 + 2 (offset up to 1) comes before the core can do the write, so the
  // write must end with pslverr. A later one may find it done, and either
  // answer is allowed. The word is undefined after the reset, so the same
  // address is then written and read back.
  task automatic table_write_across_reset(input int offset, output bit error);
    area_t     areas [3] = '{AREA_SP, AREA_FF, AREA_ER};
    area_t     area  = areas[(offset + 3) % 3];
    int        s     = 300 + 173 * (offset + 2);
    bit [31:0] word  = $urandom();
    bit [31:0] rdata;
    bit        read_error;
    int        cycles;
    int        read_cycles;
    string     what  = $sformatf("%s[%0d] write with a core reset %0d edges after E0", table_name(area), s, offset);

    xfer_across_reset(1, table_address(area, s), word, offset, 0, error, cycles);
    if (cycles > TABLE_WAITS + 1)
      fail($sformatf("%s ended after %0d wait states, limit %0d", what, cycles - 1, TABLE_WAITS));
    if (offset <= 1 && !error)
      fail($sformatf("%s ended without pslverr, before the core could have done it", what));

    // Next access at once, while the APB side may still see the reset
    apb_xfer(0, table_address(area, s), 0, rdata, read_error, read_cycles);
    if (read_cycles > TABLE_WAITS + 1)
      fail($sformatf("read after the %s ended after %0d wait states, limit %0d", what, read_cycles - 1, TABLE_WAITS));

    wait_core_up();
    tbl_write(area, s, ~word);
    tbl_expect(area, s);
    $display("NOTE %s: pslverr %b after %0d access cycles, next read pslverr %b after %0d",
             what, error, cycles, read_error, read_cycles);
  endtask

  // Core reset released ten edges on, and a table read whose setup phase is
  // sampled on pclk edge k, counting the first pclk edge after the first core
  // edge that takes inputs as edge 1
  task automatic table_read_after_release(input int k, output bit error);
    bit [31:0] rdata;
    int        cycles;
    realtime   release_time;
    realtime   live_time;
    realtime   first_pclk;
    realtime   start;

    release_time = edge_time + 10.0 * clk_period + 1.3;
    live_time    = edge_time + real'(10 + CORE_RELEASE + 1) * clk_period;
    first_pclk   = PCLK_PHASE + PCLK_PERIOD * $ceil((live_time - PCLK_PHASE) / PCLK_PERIOD);
    if (first_pclk <= live_time)
      first_pclk += PCLK_PERIOD;
    start = first_pclk + real'(k - 2) * PCLK_PERIOD - 1.0;
    fork
      begin
        #(release_time - $realtime);
        rst_n          = 1;
        core_live_edge = edge_count + CORE_RELEASE + 1;
        model.core_reset();
      end
      begin
        #(start - $realtime);
        apb_xfer(0, table_address(AREA_SP, k), 0, rdata, error, cycles);
      end
    join
  endtask

  task automatic apb_reset_assert();
    presetn = 0;
    model.apb_reset();
  endtask

  task automatic apb_reset_release();
    apb_align();
    presetn = 1;
  endtask

  // Check of an access in the first pclk cycle after an APB reset. The
  // synchronizer releases on the second edge and pready comes from a register,
  // so the access phase cannot end before its third cycle.
  task automatic check_first_access();
    if (rsp_cycles < 3)
      fail($sformatf("access in the first pclk cycle after an APB reset was answered after %0d cycles, while the APB logic was in reset",
                     rsp_cycles));
    $display("NOTE access in the first pclk cycle after an APB reset took %0d access cycles", rsp_cycles);
  endtask

  // ==========================================================================
  // Pulses
  // ==========================================================================

  // Host writes that land after the sequencer's own write of the same word
  area_t     deferred_area [$];
  int        deferred_slot [$];
  bit [31:0] deferred_data [$];

  bit [63:0] exp_diag  [$];
  bit [31:0] exp_drive [$];
  longint    diag_edges [$];
  int        measured_latency = 0;
  int        checked_drive    = 0;
  int        checked_diag     = 0;
  int        checked_words    = 0;
  int        clipped_drive    = 0;
  int        repeated_drive   = 0;
  int        diag_offset      = 0;

  // Trigger `offset` cycles ahead of a strobe of window position 0
  task automatic start_pulse(input int offset = 6, input bit accept = 1);
    longint position_zero;
    longint trigger;
    @(posedge clk);
    position_zero = next_strobe + longint'(((8 - model.position) % 8) * strobe_interval);
    trigger       = position_zero - offset;
    while (trigger <= edge_count + 2)
      trigger += 8 * strobe_interval;
    trigger_at(trigger, accept);
  endtask

  task automatic trigger_at(input longint edge_number, input bit accept, input bit counts = 1);
    trig_accept = accept;
    trig_counts = counts;
    trig_edge   = edge_number;
    wait (trig_edge == -1);
  endtask

  task automatic ignored_trigger(input bit counts = 1);
    @(posedge clk);
    trigger_at(edge_count + 3, 0, counts);
  endtask

  // Inserts strobes one cycle after the next regular strobes
  task automatic add_fast_strobes(input int count);
    @(posedge clk);
    for (int i = 0; i < count; i++)
      fast_edges.push_back(next_strobe + longint'(2 * i * strobe_interval) + 1);
  endtask

  function automatic void model_pulse();
    bit [111:0] window [8];
    bit [63:0]  diag;
    bit [31:0]  drive;
    exp_diag.delete();
    exp_drive.delete();
    model.pulse_start();
    for (int n = 0; n < win_count; n++) begin
      for (int p = 0; p < 8; p++)
        window[p] = win_data[n][112*p +: 112];
      model.update(n, window, sp_snap[n/8], ff_snap[n/8], diag, drive);
      exp_diag.push_back(diag);
      exp_drive.push_back(drive);
      if (drive[15:0] inside {16'h7FFF, 16'h8000} || drive[31:16] inside {16'h7FFF, 16'h8000})
        clipped_drive++;
    end
  endfunction

  // Compares the logged outputs of the tracked pulse; returns the number of mismatches
  function automatic int compare_pulse(input bit aborted, input longint abort_edge, input bit consume, output string first);
    dac_event_t  want [$];
    dac_event_t  got  [$];
    diag_event_t seen [$];
    bit [32:0]   prev     = '0;
    int          bad      = 0;
    longint      last_e0  = win_e0[win_count - 1];
    longint      end_edge = aborted ? abort_edge + 3 : last_e0 + LATENCY + 8 * rate + 4;
    int          offset   = -1;
    int          at_least = 0;

    first = "";

    // Drive words: each at edge 24 after its window, then the idle word
    for (int n = 0; n < win_count; n++) begin
      longint    e = win_e0[n] + LATENCY;
      bit [32:0] v = {1'b1, exp_drive[n]};
      if (aborted && e >= abort_edge)
        break;
      if (v != prev)
        want.push_back('{e, v});
      else
        repeated_drive++;
      prev = v;
    end
    if (!aborted)
      want.push_back('{last_e0 + LATENCY + 8 * rate, 33'd0});

    foreach (dac_log[i])
      if (dac_log[i].edge_number <= end_edge)
        got.push_back(dac_log[i]);
    foreach (diag_log[i])
      if (diag_log[i].edge_number <= end_edge)
        seen.push_back(diag_log[i]);

    foreach (got[i])
      if (got[i].edge_number <= p_trigger) begin
        bad++;
        if (first == "")
          first = $sformatf("dac_data/dac_valid changed to %h at edge %0d, before the trigger at edge %0d",
                            got[i].value, got[i].edge_number, p_trigger);
      end

    if (!aborted) begin
      for (int i = 0; i < want.size() || i < got.size(); i++) begin
        if (i >= want.size() || i >= got.size() || want[i] != got[i]) begin
          bad++;
          if (first == "") begin
            if (i >= got.size())
              first = $sformatf("drive change %0d of the pulse missing: expected %h at edge %0d",
                                i, want[i].value, want[i].edge_number);
            else if (i >= want.size())
              first = $sformatf("unexpected drive change to %h at edge %0d", got[i].value, got[i].edge_number);
            else
              first = $sformatf("drive change %0d: expected valid/data %h at edge %0d (window end %0d + %0d), seen %h at edge %0d",
                                i, want[i].value, want[i].edge_number, want[i].edge_number - LATENCY, LATENCY,
                                got[i].value, got[i].edge_number);
          end
        end
      end
    end else begin
      int k = 0;
      while (k < got.size() && got[k].edge_number < abort_edge) begin
        if (k >= want.size() || want[k] != got[k]) begin
          bad++;
          if (first == "")
            first = $sformatf("drive change %0d before the core reset: seen %h at edge %0d", k, got[k].value, got[k].edge_number);
        end
        k++;
      end
      if (k < want.size()) begin
        bad++;
        if (first == "")
          first = $sformatf("drive change %0d missing before the core reset: %h at edge %0d", k, want[k].value, want[k].edge_number);
      end
      if (k < got.size()) begin
        if (got[got.size() - 1].value != 0 || got[got.size() - 1].edge_number > abort_edge + 2) begin
          bad++;
          if (first == "")
            first = $sformatf("drive not 0 within two cycles of the core reset at edge %0d", abort_edge);
        end
      end else if (prev != 0 && want.size() > 0 && want[want.size() - 1].value != 0) begin
        bad++;
        if (first == "")
          first = $sformatf("drive not cleared by the core reset at edge %0d", abort_edge);
      end
    end

    // Diagnostic words: in order, each 16 edges after the end of its window
    if (aborted) begin
      for (int n = 0; n < win_count; n++)
        if (win_e0[n] + LATENCY < abort_edge)
          at_least++;
    end else begin
      at_least = win_count;
    end
    if (seen.size() < at_least || seen.size() > win_count) begin
      bad++;
      if (first == "")
        first = $sformatf("%0d diagnostic words seen, expected %0d", seen.size(), at_least);
    end
    diag_edges.delete();
    foreach (seen[i]) begin
      if (i >= win_count)
        break;
      diag_edges.push_back(seen[i].edge_number);
      if (seen[i].value != exp_diag[i]) begin
        bad++;
        if (first == "")
          first = $sformatf("diagnostic word %0d (slot %0d) is %h, expected %h", i, i / 8, seen[i].value, exp_diag[i]);
      end
      if (seen[i].edge_number != win_e0[i] + DIAG_LATENCY) begin
        bad++;
        if (first == "")
          first = $sformatf("diagnostic word %0d at edge %0d, expected edge %0d (window end %0d + %0d)", i,
                            seen[i].edge_number, win_e0[i] + DIAG_LATENCY, win_e0[i], DIAG_LATENCY);
      end
      if (offset < 0)
        offset = int'(seen[i].edge_number - win_e0[i]);
    end

    diag_offset    = offset;
    checked_drive += want.size();
    checked_diag  += seen.size();
    measured_latency = 0;
    foreach (got[i])
      if (got[i].value[32] && measured_latency == 0)
        measured_latency = int'(got[i].edge_number - win_e0[0]);

    if (consume || bad == 0) begin
      while (dac_log.size() > 0 && dac_log[0].edge_number <= end_edge)
        void'(dac_log.pop_front());
      while (diag_log.size() > 0 && diag_log[0].edge_number <= end_edge)
        void'(diag_log.pop_front());
    end
    return bad;
  endfunction

  // Checks a whole pulse once its idle word is due; a trial check leaves the
  // model and the logs as they were when it fails
  task automatic finish_pulse(input bit trial = 0, output bit ok);
    string message;
    int    bad;
    wait (p_state == P_DONE);
    wait (edge_count >= win_e0[win_count - 1] + LATENCY + 8 * rate + 12);
    if (snap_unknown)
      fail("bench: the pulse read SP or FF words that the bench has not written");
    model.save_pulse();
    model_pulse();
    bad = compare_pulse(0, 0, !trial, message);
    ok  = bad == 0;
    if (!ok) begin
      if (trial) begin
        model.restore_pulse();
        return;
      end
      fail($sformatf("pulse of %0d slots: %0d mismatches, first: %s", p_length, bad, message));
    end
    while (deferred_slot.size() > 0)
      model.table_write(deferred_area.pop_front(), deferred_slot.pop_front(), deferred_data.pop_front());
    model.pulse_end();
    if (model.shadow.learn_en)
      model.learn_pass(p_length);
    p_state = P_IDLE;
  endtask

  task automatic finish_pulse_checked();
    bit ok;
    finish_pulse(0, ok);
  endtask

  // Checks what a pulse ended by a core reset put out before the reset
  task automatic finish_aborted_pulse(input longint abort_edge);
    string    message;
    int       bad;
    bit [3:0] events = model.events;
    p_state = P_IDLE;
    if (win_count == 0)
      return;
    model_pulse();
    model.events = events;
    bad = compare_pulse(1, abort_edge, 1, message);
    if (bad)
      fail($sformatf("pulse ended by a core reset: %0d mismatches, first: %s", bad, message));
    for (int s = 0; s < (win_count + 7) / 8; s++)
      if (8 * s + 7 >= win_count || win_e0[8 * s + 7] + 64 > abort_edge)
        model.table_forget(AREA_ER, s);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  int lanes = 0;

  task automatic start_block();
    bit [31:0] id;
    repeat (6) @(posedge pclk);
    apb_reset_release();
    repeat (3) @(posedge clk);
    #(1.7);
    rst_n = 1;
    core_live_edge = edge_count + CORE_RELEASE + 1;
    model.core_reset();
    repeat (4) @(posedge clk);
    monitor_on = 1;
    wait_core_up();
    repeat (40) @(posedge pclk);

    reg_read(REG_ID, id);
    lanes = int'(id[3:0]);
    if (id[31:8] != {ID_CODE, VERSION} || id[7:4] != 0 || lanes < 2 || lanes > 4) begin
      $display("ERROR ID reads %h", id);
      $display("BENCH FAIL bad ID");
      $finish;
    end
    rate            = (8 + lanes - 1) / lanes;
    model.rate      = rate;
    strobe_interval = rate;
  endtask

  task automatic strobes_on(input int count = 64);
    @(posedge clk);
    next_strobe = edge_count + 2;
    strobe_run  = 1;
    repeat (count * strobe_interval) @(posedge clk);
  endtask

  task automatic end_test();
    strobe_run = 0;
    repeat (40) @(posedge clk);
    foreach (dac_log[i])
      fail($sformatf("drive change to %h at edge %0d outside every checked pulse", dac_log[i].value, dac_log[i].edge_number));
    foreach (diag_log[i])
      fail($sformatf("diagnostic word %h at edge %0d outside every checked pulse", diag_log[i].value, diag_log[i].edge_number));
    $display("NOTE %0d drive changes, %0d diagnostic words and %0d table words compared, %0d drive words at a limit",
             checked_drive, checked_diag, checked_words, clipped_drive);
    $display("NOTE %0d drive words equal to the word before, so their latency is not seen at the port", repeated_drive);
    if (dac_faults > 1)
      $display("NOTE %0d cycles broke the dac_valid and dac_data rules", dac_faults);
    if (log_errors.count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", log_errors.count);
    $finish;
  endtask

  function automatic real update_interval();
    longint sum   = 0;
    int     count = 0;
    for (int i = 1; i < diag_edges.size(); i++) begin
      if (diag_edges[i] - diag_edges[i - 1] != 8 * rate)
        fail($sformatf("updates %0d and %0d are %0d cycles apart, strobes come every %0d", i - 1, i,
                       diag_edges[i] - diag_edges[i - 1], rate));
      sum += diag_edges[i] - diag_edges[i - 1];
      count++;
    end
    return count > 0 ? real'(sum) / real'(count) : 0.0;
  endfunction

  task automatic check_tables(input area_t area, input int first, input int count);
    for (int s = first; s < first + count; s++)
      tbl_expect(area, s);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Full-load pulse with learning, then idle; the power windows come from here
  task automatic run_workload(input bit [7:0] mask, input string prefix);
    realtime rise;
    realtime fall;
    realtime idle_start;
    int      cycles;
    bit      ok;
    real     interval;

    junk_idle = 0;
    program_block(mask, 256, 1, 3);
    commit(1);
    fill_tables(0, 256);
    expect_events();
    strobes_on(200);

    start_pulse(6);
    wait (win_count >= 8 * 100);
    expect_status(32'h05, "in the pulse");
    wait (p_state == P_DONE);
    fork
      watch_pass(rise, fall);
      finish_pulse(0, ok);
    join
    interval = update_interval();
    wait_quiet();
    check_pass_cycles(256, rise, fall, cycles);
    expect_events();
    expect_pulse_count();
    expect_status(32'h01, "after the pass");

    if (prefix == "") begin
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE cycles_per_update %0.1f", interval);
      $display("FIGURE loop_latency_cycles %0d", measured_latency);
      $display("NOTE diagnostic words come %0d cycles after the last sample of their window", diag_offset);
      $display("FIGURE flat_start_ns %0.3f", win_start[8 * 16]);
      $display("FIGURE flat_end_ns %0.3f", win_end[win_count - 1]);

      // Idle window: strobes go on, nothing else moves
      #(2000.0);
      idle_start = $realtime;
      #(40000.0);
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
    end else begin
      $display("FIGURE %s_start_ns %0.3f", prefix, win_start[8 * 16]);
      $display("FIGURE %s_end_ns %0.3f", prefix, win_end[win_count - 1]);
    end

    for (int s = 0; s < 256; s += 11) begin
      tbl_expect(AREA_ER, s);
      tbl_expect(AREA_FF, s);
    end
    check_tables(AREA_ER, 252, 4);
    check_tables(AREA_FF, 252, 4);
    end_test();
  endtask

  // Longest pulse and its pass, across every bank boundary. Learning starts
  // in the pulse and triggers and a learning start in both passes are refused.
  task automatic run_learn_full();
    realtime rise;
    realtime fall;
    int      cycles;
    bit      ok;
    int      boundary [6] = '{511, 512, 1023, 1024, 1535, 1536};

    program_block(8'hFF, 2048, 1, 5);
    commit(1);
    fill_tables(0, 2048);
    strobes_on(100);

    start_pulse(3);
    wait (win_count >= 8 * 1000);
    commit(0, 1);
    wait (win_count >= 8 * 1001 + 4);
    commit(0, 1);
    wait (p_state == P_DONE);
    fork
      watch_pass(rise, fall, 1);
      finish_pulse(0, ok);
    join
    if (rise == 0.0)
      fail("no learning pass seen after the pulse");
    wait_quiet();
    expect_no_pulse("trigger in the learning pass after a pulse");
    check_pass_cycles(2048, rise, fall, cycles);
    $display("FIGURE learn_pass_cycles %0d", cycles);

    foreach (boundary[i]) begin
      tbl_expect(AREA_SP, boundary[i]);
      tbl_expect(AREA_FF, boundary[i]);
      tbl_expect(AREA_ER, boundary[i]);
    end
    check_tables(AREA_FF, 0, 4);
    check_tables(AREA_FF, 996, 12);
    check_tables(AREA_FF, 2044, 4);
    check_tables(AREA_ER, 2045, 3);
    for (int i = 0; i < 24; i++) begin
      int s = int'($urandom_range(2047, 0));
      tbl_expect(AREA_FF, s);
    end
    expect_events();
    expect_pulse_count();

    // Host pass with a trigger in it
    commit(1, 1);
    ignored_trigger();
    repeat (200) @(posedge clk);
    start_pulse(5, 0);
    wait_quiet();
    expect_no_pulse("trigger in a host learning pass");
    check_pass_cycles(2048, 0.0, 0.0, cycles);
    check_tables(AREA_FF, 0, 4);
    check_tables(AREA_FF, 1000, 8);
    for (int i = 0; i < 16; i++)
      tbl_expect(AREA_FF, int'($urandom_range(2047, 0)));
    expect_events();
    expect_pulse_count();
    end_test();
  endtask

  // Pulse of 513 slots, one slot into the second bank
  task automatic run_dr5_bank();
    program_block(8'hFF, 513, 1, 2);
    high_gain();
    commit(1);
    fill_tables(0, 513);
    strobes_on(80);
    start_pulse(2);
    finish_pulse_checked();
    wait_quiet();
    for (int s = 508; s <= 512; s++) begin
      tbl_expect(AREA_SP, s);
      tbl_expect(AREA_FF, s);
      tbl_expect(AREA_ER, s);
    end
    check_tables(AREA_FF, 0, 2);
    expect_events();
    expect_pulse_count();
    end_test();
  endtask

  // Pulses after idle gaps of 8k+1 to 8k+7 strobes keep their phase, and
  // pulses under adjacent and single-channel masks
  task automatic run_dr1_phase();
    longint    last_e0;
    bit [7:0]  masks [8] = '{8'hFF, 8'hAA, 8'h00, 8'h01, 8'h80, 8'h3C, 8'hC3, 8'h5A};
    bit [7:0]  mask_steps [6] = '{8'hFF, 8'h55, 8'hC3, 8'h0F, 8'h40, 8'h01};
    int        full_scale [2] = '{-8192, 8191};
    bit [31:0] unit_gains [4] = '{32'hC000_4000, 32'h4000_C000, 32'h4000_4000, 32'hC000_C000};
    program_block(8'hFF, 1, 0, 0);
    high_gain();
    commit(1);
    fill_tables(0, 1);
    strobes_on(50);

    start_pulse(5);
    finish_pulse_checked();
    for (int m = 1; m <= 7; m++) begin
      longint trigger;
      last_e0 = win_e0[win_count - 1];
      trigger = last_e0 + longint'((96 + m) * strobe_interval);

      // The first trigger falls on a position-0 strobe, the last one a cycle ahead of one
      if (m == 7)
        trigger += 2 * strobe_interval - 1;

      // Each pulse also takes another channel mask
      cfg_write(REG_CHAN_MASK, {24'h0, masks[m]});
      commit(1);
      if (edge_count + 4 >= trigger)
        fail("bench: the commit between two pulses ended after the planned trigger");
      trigger_at(trigger, 1);
      finish_pulse_checked();
    end

    // All channels, channels 1, 3, 5 and 7 excluded, 2 to 5 excluded, 4 to 7
    // excluded, channel 6 alone and channel 0 alone. With the high gain nearly
    // every update moves the drive word, so its latency is seen at the port.
    fill_tables(0, 4);
    cfg_write(REG_PULSE_LEN, 32'd3);
    foreach (mask_steps[i]) begin
      int repeated = repeated_drive;
      cfg_write(REG_CHAN_MASK, {24'h0, mask_steps[i]});
      commit(1);
      start_pulse(2 + i);
      finish_pulse_checked();
      check_tables(AREA_ER, 0, 4);
      $display("NOTE CHAN_MASK %h: pulse of 4 slots checked, %0d of 32 drive words equal to the word before",
               mask_steps[i], repeated_drive - repeated);
    end

    // Calibration gains with every Booth digit pattern in the real and the
    // imaginary part of each channel, the probe held at full field
    idle_level = 1.0;
    while (envelope < 1.0)
      @(posedge clk);
    fill_tables(1, 1);
    cfg_write(REG_CHAN_MASK, 32'hFF);
    cfg_write(REG_PULSE_LEN, 32'd1);
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++)
        cfg_write(REG_CAL_GAIN + 16'(4 * k), {BOOTH_SET[(k + 3 * j + 5) % 8], BOOTH_SET[(k + j) % 8]});
      commit(1);
      start_pulse(3);
      finish_pulse_checked();
    end
    idle_level = 0.05;

    // Lane results at their limits. Only -8192 in every sample against
    // coefficients of -1.0 takes I and Q past 2^17 - 1, so every lane place
    // must clamp. No input reaches the negative limit, and +8191 gives the
    // most negative result, -131056, unclamped. Gains of +1.0 and -1.0 in
    // turn cancel the channels in the vector sum. With a zero setpoint and
    // the high gain, one LSB of any lane result then moves the drive word.
    for (int p = 0; p < 8; p++)
      cfg_write(REG_DEMOD_COEF + 16'(4 * p), 32'h8000_8000);
    for (int k = 0; k < 8; k++)
      cfg_write(REG_CAL_GAIN + 16'(4 * k), k % 2 ? 32'h0000_C000 : 32'h0000_4000);
    commit(1);
    tbl_write(AREA_SP, 0, 32'h0);
    tbl_write(AREA_SP, 1, 32'h0);
    probe_fixed = 1;
    foreach (full_scale[i]) begin
      probe_level = full_scale[i];
      start_pulse(4);
      finish_pulse_checked();
    end

    // Calibrated channels at both limits of I and of Q
    for (int k = 0; k < 8; k++)
      cfg_write(REG_CAL_GAIN + 16'(4 * k), unit_gains[k % 4]);
    commit(1);
    probe_level = -8192;
    start_pulse(4);
    finish_pulse_checked();
    probe_fixed = 0;

    expect_events();
    expect_pulse_count();

    // Coefficient words over the whole range
    coefficient_range_sweep();
    end_test();
  endtask

  // Commits during a pulse, a pass and a core reset are refused at once, and
  // a commit that meets a trigger gives one pulse with one whole shadow
  task automatic run_dr3_commit();
    realtime rise;
    realtime fall;
    int      cycles;
    bit      ok;
    int      first_new;

    program_block(8'hFF, 96, 1, 4);
    commit(1);
    fill_tables(0, 96);
    strobes_on(60);

    // Refused in the pulse; the shadow keeps its values
    start_pulse(4);
    wait (win_count >= 8 * 20);
    ignored_trigger();
    reg_write(REG_KP, 32'h0000_0900);
    reg_write(REG_LEARN_ADV, 32'h0000_0009);
    reg_write(REG_FIR_H01, 32'h2000_2800);
    commit(0);
    commit(0, 1);
    model.config_write(REG_KP, 32'h0000_0900);
    model.config_write(REG_LEARN_ADV, 32'h0000_0009);
    model.config_write(REG_FIR_H01, 32'h2000_2800);
    expect_status(32'h05, "in the pulse");

    // Refused in the pass
    wait (p_state == P_DONE);
    finish_pulse(0, ok);
    commit(0);
    expect_status(32'h09, "in the pass");
    wait_quiet();
    check_pass_cycles(96, 0.0, 0.0, cycles);
    expect_events();
    check_tables(AREA_FF, 0, 96);
    check_tables(AREA_ER, 0, 96);

    // Refused in a core reset; the next accepted commit takes the new values
    core_reset_assert();
    repeat (8) @(posedge pclk);
    expect_status(32'h02, "in a core reset");
    commit(0);
    commit(0, 1);
    core_reset_release();
    wait_core_up();
    expect_invalid_after_reload();
    ignored_trigger();
    expect_events();

    // Tables rewritten whole, ER included, before a host pass with LEARN_EN clear
    forget_tables();
    fill_tables(0, 96);
    for (int s = 0; s < 96; s++)
      tbl_write(AREA_ER, s, er_word(s));
    calibrate();
    cfg_write(REG_CTRL, 32'h0);
    commit(1, 1);
    wait_quiet();
    check_pass_cycles(96, 0.0, 0.0, cycles);
    check_tables(AREA_FF, 0, 96);

    // A short pulse with the reloaded gains, and a host pass refused in it
    cfg_write(REG_PULSE_LEN, 32'd3);
    commit(1);
    start_pulse(2);
    wait (win_count >= 8);
    commit(0, 1);
    finish_pulse_checked();
    wait_quiet();
    expect_events();
    expect_pulse_count();

    commit_trigger_sweep(first_new);
    mask_commit_steps(first_new - 3);
    end_test();
  endtask

  // Reload against a write in the first cycle after a core reset, and an
  // APB reset that cuts a commit short
  task automatic run_dr4_reload();
    bit [31:0] rdata;
    bit        error;
    int        cycles;
    bit        ok;
    bit        found = 0;
    bit [31:0] status;
    config_t   held;
    int        held_writes = 0;

    program_block(8'hFF, 1, 0, 0);
    cfg_write(REG_CAL_GAIN, 32'h0000_0FFF);
    commit(1);
    fill_tables(0, 1);
    strobes_on(40);

    core_reset_assert();
    repeat (20) @(posedge clk);
    core_reset_release();
    apb_xfer(1, REG_CAL_GAIN, 32'h0000_1000, rdata, error, cycles);
    if (error)
      fail("configuration write in the first pclk cycle after a core reset ended with pslverr");
    held = model.apb;
    model.config_write(REG_CAL_GAIN, 32'h0000_1000);
    $display("NOTE CAL_GAIN[0] write in the first pclk cycle after a core reset took %0d access cycles", cycles);
    wait_core_up();
    expect_invalid_after_reload();
    ignored_trigger();
    cfg_expect(REG_CAL_GAIN);

    // The reload leaves the configuration invalid, so the first pulse runs
    // on the host's commit and takes the new gain
    forget_tables();
    fill_tables(0, 1);
    calibrate();
    commit(1);
    if (model.shadow.cal_gain[0] != 32'h0000_1000)
      fail("bench: the commit after the reload does not hold the new CAL_GAIN[0]");
    start_pulse(3);
    finish_pulse_checked();

    // Writes swept across the reload; a write held by the handshake lands after the copy
    cfg_write(REG_CAL_GAIN, 32'h0000_2000);
    commit(1);
    for (int delay = 1; delay <= 12; delay++) begin
      config_t   previous;
      bit [31:0] value = delay % 2 ? 32'h0000_4000 : 32'h0000_2000;
      core_reset_assert();
      repeat (10) @(posedge clk);
      core_reset_release();
      repeat (delay) @(posedge pclk);
      previous = model.apb;
      cfg_write(REG_CAL_GAIN, value);
      cycles = rsp_cycles;
      if (cycles > 1)
        held_writes++;
      wait_core_up();
      if (delay % 4 == 1) begin
        expect_invalid_after_reload();
        ignored_trigger();
      end
      cfg_expect(REG_CAL_GAIN);
      forget_tables();
      fill_tables(0, 1);
      calibrate();
      commit(1);
      start_pulse(3);
      finish_pulse_checked();
    end
    if (held_writes == 0)
      fail("no configuration write was held by the reload handshake");
    else
      $display("NOTE %0d of 12 configuration writes after a core reset were held by the reload", held_writes);

    // APB reset swept across a commit until one falls between copy and count
    for (int step = 0; step < 100 && !found; step++) begin
      bit committed = 0;
      apb_align();
      fork
        begin
          apb_xfer(1, REG_CMD, 32'h1, rdata, error, cycles);
          committed = !apb_aborted;
        end
        begin
          #(4.0 * real'(step));
          apb_reset_assert();
        end
      join
      if (committed) begin
        fail($sformatf("the commit ended after %0d pclk cycles before an APB reset %0.1f ns into it hit between copy and count",
                       cycles, 4.0 * real'(step)));
        break;
      end
      repeat (3) @(posedge pclk);
      apb_reset_release();
      repeat (SNAPSHOT_WAIT) @(posedge pclk);
      reg_read(REG_STATUS, status);
      if (status[4] || status[1])
        fail($sformatf("STATUS %h after an APB reset in a commit", status));
      if (!status[0]) begin
        found = 1;
        $display("NOTE APB reset %0.1f ns into a commit left the configuration invalid", 4.0 * real'(step));
      end
    end
    if (!found)
      fail("no APB reset in a commit left the configuration invalid");

    // Triggers refused until the next commit
    model.cfg_valid = 0;
    model.events    = 0;
    ignored_trigger();
    repeat (16 * 8 * rate) @(posedge clk);
    repeat (SNAPSHOT_WAIT) @(posedge pclk);
    reg_read(REG_EVENTS, rdata);
    if (!rdata[EV_TRIG_IGNORED])
      fail($sformatf("EVENTS %h: a trigger with the configuration invalid did not set TRIG_IGNORED", rdata));

    program_block(8'hFF, 2, 0, 0);
    commit(1);
    fill_tables(0, 2);
    expect_events();
    start_pulse(6);
    finish_pulse_checked();
    wait_quiet();
    expect_events();
    end_test();
  endtask

  // Shortest pulses: last word held, idle word, ER[L-1] before the pass
  task automatic run_dr6_short();
    int cycles;
    program_block(8'hFF, 1, 1, 0);
    commit(1);
    fill_tables(0, 40);
    strobe_jitter = 3;
    strobes_on(40);

    start_pulse(4);
    finish_pulse_checked();
    wait_quiet();
    check_pass_cycles(1, 0.0, 0.0, cycles);
    tbl_expect(AREA_ER, 0);
    tbl_expect(AREA_FF, 0);
    tbl_expect(AREA_FF, 1);

    cfg_write(REG_PULSE_LEN, 32'd39);
    cfg_write(REG_LEARN_ADV, 32'd31);
    commit(1);
    start_pulse(7);
    finish_pulse_checked();
    wait_quiet();
    check_pass_cycles(40, 0.0, 0.0, cycles);
    check_tables(AREA_FF, 0, 40);
    check_tables(AREA_ER, 32, 8);

    // A host pass of 8 slots with the same advance
    cfg_write(REG_PULSE_LEN, 32'd7);
    commit(1, 1);
    wait_quiet();
    check_pass_cycles(8, 0.0, 0.0, cycles);
    check_tables(AREA_FF, 0, 8);

    // The commit that starts a host pass also brings its filter and gain
    cfg_write(REG_PULSE_LEN, 32'd39);
    new_learning(3);
    commit(1, 1);
    wait_quiet();
    check_tables(AREA_FF, 0, 40);

    // Enough pulses to carry into bit 6 of PULSE_COUNT
    cfg_write(REG_PULSE_LEN, 32'd0);
    cfg_write(REG_CTRL, 32'd0);
    commit(1);
    for (int i = 0; i < 64; i++) begin
      start_pulse(3);
      finish_pulse_checked();
    end
    expect_pulse_count();
    expect_events();

    // PI and MIMO coefficients with every Booth digit pattern. With no
    // channel included the error follows the setpoint words alone.
    for (int s = 0; s < 8; s++) begin
      tbl_write(AREA_SP, s, sweep_sp_word(s));
      tbl_write(AREA_FF, s, {16'(s * 3 - 10), 16'(100 - s * 7)});
    end
    cfg_write(REG_CHAN_MASK, 32'h0);
    cfg_write(REG_PULSE_LEN, 32'd7);
    cfg_write(REG_INT_LIMIT, 32'h0000_FFFF);
    for (int j = 0; j < 8; j++) begin
      cfg_write(REG_KP,      32'(BOOTH_SET[j]));
      cfg_write(REG_KI,      32'(BOOTH_SET[(j + 3) % 8]));
      cfg_write(REG_MIMO_11, 32'(BOOTH_SET[(j + 1) % 8]));
      cfg_write(REG_MIMO_21, 32'(BOOTH_SET[(j + 4) % 8]));
      cfg_write(REG_MIMO_12, 32'(BOOTH_SET[(j + 6) % 8]));
      cfg_write(REG_MIMO_22, 32'(BOOTH_SET[(j + 2) % 8]));
      commit(1);
      start_pulse(3);
      finish_pulse_checked();
    end
    expect_events();
    expect_pulse_count();
    end_test();
  endtask

  // Core reset alone, in a pulse and in a pass, and the drive level around it
  task automatic run_rst_core();
    bit [31:0] rdata;
    bit        error;
    int        cycles;
    int        pass_cycles;
    bit        ok;
    longint    abort_edge;
    longint    idle_edge;
    bit [31:0] ff_before [32];
    bit [31:0] ff_after  [32];
    int        old_count = 0;
    int        new_count = 0;
    int        end_offsets [15] = '{-3, -1, 0, 1, 2, 3, 4, 5, 6, 8, 11, 14, 18, 22, 26};
    string     table_outcomes;
    bit        last_refused = 1;

    program_block(8'hFF, 32, 1, 2);
    commit(1);
    fill_tables(0, 32);
    strobes_on(50);

    // Reset in the pulse, with accesses while it lasts
    start_pulse(5);
    wait (win_count >= 8 * 10 + 3);
    core_reset_assert();
    abort_edge = reset_edge;
    ignored_trigger(0);
    repeat (6) @(posedge pclk);
    expect_status(32'h02, "in a core reset");
    tbl_read(AREA_SP, 3, rdata, 1);
    tbl_write(AREA_FF, 5, 32'h1234_5678, 1);
    tbl_write(AREA_ER, 9, 32'h1234_5678, 1);
    reg_read(REG_EVENTS, rdata, 1);
    reg_read(REG_PASS_CYCLES, rdata, 1);
    reg_read(REG_PULSE_COUNT, rdata, 1);
    commit(0);
    cfg_expect(REG_KP);
    core_reset_release();

    // First pclk cycle after the reset: refused, or done in full
    apb_xfer(1, table_address(AREA_FF, 6), 32'h0BAD_0F00, rdata, error, cycles);
    if (!error)
      model.table_write(AREA_FF, 6, 32'h0BAD_0F00);
    $display("NOTE FF write in the first pclk cycle after a core reset ended with pslverr %b", error);
    finish_aborted_pulse(abort_edge);
    wait_core_up();
    expect_invalid_after_reload();
    ignored_trigger();
    cfg_expect_all();
    expect_events();
    expect_pulse_count();
    note_table_word(AREA_SP, 3);
    note_table_word(AREA_FF, 5);
    if (!error)
      tbl_expect(AREA_FF, 6);
    forget_tables();
    fill_tables(0, 32);
    calibrate();
    commit(1);

    // A whole pulse and pass in the new phase frame
    start_pulse(3);
    finish_pulse_checked();
    wait_quiet();
    check_pass_cycles(32, 0.0, 0.0, pass_cycles);
    check_tables(AREA_FF, 0, 32);

    // Reset half way through the next pass, with a host FF write waiting for the
    // pass; the write is refused and must not land after the reset
    for (int s = 0; s < 32; s++)
      ff_before[s] = model.ff[s];
    start_pulse(6);
    wait (p_state == P_DONE);
    idle_edge = win_e0[win_count - 1] + LATENCY + 8 * rate;
    finish_pulse(0, ok);
    for (int s = 0; s < 32; s++)
      ff_after[s] = model.ff[s];
    fork
      tbl_write(AREA_FF, 31, 32'h5A5A_0F0F, 1);
      core_reset_at(idle_edge + 4 + pass_cycles / 2);
    join
    repeat (10) @(posedge clk);
    core_reset_release();
    cfg_expect(REG_KP);
    wait_core_up();
    expect_invalid_after_reload();
    ignored_trigger();
    for (int s = 0; s < 32; s++) begin
      tbl_read(AREA_FF, s, rdata);
      if (rdata == ff_after[s] && ff_after[s] != ff_before[s])
        new_count++;
      else if (rdata == ff_before[s] && ff_after[s] != ff_before[s])
        old_count++;
      else if (rdata != ff_before[s])
        table_after_reset($sformatf("FF[%0d] is %h after a pass cut by the reset, neither %h nor %h", s, rdata, ff_before[s], ff_after[s]));
    end
    $display("NOTE a core reset half way through a pass left %0d slots updated and %0d not", new_count, old_count);
    cfg_expect_all();
    expect_events();
    expect_pulse_count();
    forget_tables();

    // Resets at every cycle of an update interval
    fill_tables(0, 16);
    high_gain();
    cfg_write(REG_PULSE_LEN, 32'd1);
    cfg_write(REG_CTRL, 32'd0);
    calibrate();
    commit(1);
    for (int k = 0; k < 8 * rate; k++) begin
      start_pulse(4);
      wait (win_count >= 6);
      core_reset_at(win_e0[5] + k);
      abort_edge = reset_edge;
      repeat (6) @(posedge clk);
      core_reset_release();
      finish_aborted_pulse(abort_edge);
      recover(16, k % 4 == 0);
    end

    // Resets around the end of a pulse. The pass starts at the idle word and
    // needs 32 FF accesses up to the write of slot 15, so a pass cut within 26
    // cycles of the idle word leaves FF[15] as it was.
    cfg_write(REG_PULSE_LEN, 32'd15);
    cfg_write(REG_CTRL, 32'd1);
    commit(1);
    foreach (end_offsets[i]) begin
      int offset = end_offsets[i];
      for (int s = 0; s < 16; s++)
        ff_before[s] = model.ff[s];
      start_pulse(4);
      wait (p_state == P_DONE);
      idle_edge = win_e0[win_count - 1] + LATENCY + 8 * rate;
      if (offset < 0) begin
        core_reset_at(idle_edge + offset);
        abort_edge = reset_edge;
      end else begin
        fork
          finish_pulse(0, ok);
          core_reset_at(idle_edge + offset);
        join
        model.core_reset();
      end
      repeat (6) @(posedge clk);
      core_reset_release();
      if (offset < 0)
        finish_aborted_pulse(abort_edge);
      wait_core_up();
      for (int s = 0; s < 16; s++) begin
        tbl_read(AREA_FF, s, rdata);
        if (rdata != ff_before[s] && (offset < 0 || s == 15 || rdata != model.ff[s]))
          table_after_reset($sformatf("FF[%0d] is %h after a core reset %0d cycles from the idle word, before %h, after a pass %h",
                                      s, rdata, offset, ff_before[s], model.ff[s]));
      end
      recover(16, i % 5 == 0);
    end
    $display("NOTE %0d FF words after a core reset were neither the old word nor the pass result", reset_table_notes);
    expect_events();
    expect_pulse_count();

    // dac_valid holds through a long gap between strobes
    cfg_write(REG_PULSE_LEN, 32'd11);
    cfg_write(REG_CTRL, 32'd0);
    fill_tables(0, 12);
    commit(1);
    strobe_jitter = 2;
    start_pulse(4);
    wait (win_count >= 8 * 2 + 3);
    strobe_pause = 1;
    repeat (150) @(posedge clk);
    strobe_pause = 0;
    finish_pulse_checked();

    // Resets one cycle before, at and after a drive word
    for (int k = -1; k <= 1; k++) begin
      longint word_edge;
      start_pulse(4);
      wait (win_count >= 8 * 4 + 2);
      word_edge = win_e0[8 * 4 + 1] + LATENCY;
      core_reset_at(word_edge + k);
      abort_edge = reset_edge;
      repeat (12) @(posedge clk);
      if (dac_valid || dac_data != 0)
        fail($sformatf("drive %h valid %b in a core reset", dac_data, dac_valid));
      core_reset_release();
      finish_aborted_pulse(abort_edge);
      repeat (16) @(posedge clk);
      expect_no_pulse("after a core reset in a pulse");
      recover(12, k == -1);
      expect_no_pulse("after the recovery from a core reset");
    end

    // Strobe and trigger at the release edge are ignored without an event.
    // One edge later the strobe takes position 0 and the trigger is ignored
    // with TRIG_IGNORED, because the configuration is invalid.
    for (int late = 0; late < 2; late++) begin
      longint release_edge;
      core_reset_assert();
      repeat (10) @(posedge clk);
      core_release_probe(late == 1, release_edge);
      wait_core_up();
      expect_invalid_after_reload();
      expect_events();
      expect_no_pulse("trigger around the release edge");
      forget_tables();
      fill_tables(0, 12);
      calibrate();
      commit(1);
      start_pulse(5);
      finish_pulse_checked();
      $display("NOTE release edge %0d: strobe at edge %0d ignored, strobe at edge %0d taken, trigger at edge %0d",
               release_edge, release_edge, release_edge + 1, release_edge + late);
    end

    // Table reads set up on the pclk edges around the out-of-reset flag, which
    // reaches the APB side on the second or third pclk edge after the first
    // core edge that takes inputs. A read whose access phase starts on the
    // first is refused, and one set up on the third or later is done. Which
    // edge of a transfer must follow the flag is not stated, so between them
    // only the order is checked.
    table_outcomes = "";
    for (int k = 0; k <= 4; k++) begin
      bit refused;
      core_reset_assert();
      repeat (10) @(posedge clk);
      table_read_after_release(k, refused);
      table_outcomes = {table_outcomes, $sformatf(" %0d:%0d", k, refused)};
      if (k == 0 && !refused)
        fail("table read with its access phase on the first pclk edge after the core takes inputs was done, not refused");
      if (k >= 3 && refused)
        fail($sformatf("table read set up on pclk edge %0d after the core takes inputs ended with pslverr", k));
      if (k > 0 && refused && !last_refused)
        fail($sformatf("table read set up on pclk edge %0d was refused after the one on edge %0d was done", k, k - 1));
      last_refused = refused;
      wait_core_up();
    end
    $display("NOTE table reads by setup pclk edge after the core takes inputs, edge:pslverr%s", table_outcomes);

    // Table writes cut by a one-period core reset, from before the request
    // can reach the core to after the write is done
    table_outcomes = "";
    for (int offset = -2; offset <= 8; offset++) begin
      bit refused;
      table_write_across_reset(offset, refused);
      table_outcomes = {table_outcomes, $sformatf(" %0d:%0d", offset, refused)};
    end
    $display("NOTE table writes by core reset edge after E0, edge:pslverr%s", table_outcomes);
    expect_invalid_after_reload();
    expect_events();
    forget_tables();
    fill_tables(0, 12);
    calibrate();
    commit(1);

    start_pulse(3);
    finish_pulse_checked();
    expect_events();
    expect_pulse_count();

    // Test mode, then a core reset
    test_mode_resets();
    end_test();
  endtask

  // APB reset alone: registers to reset values, the pulse goes on
  task automatic run_rst_apb();
    bit [31:0] rdata;
    bit        error;
    int        cycles;
    bit        ok;
    realtime   rise;
    realtime   fall;

    // Register file: every field and its reset value
    cfg_expect_all();
    for (bit [15:0] address = REG_CTRL; address <= REG_CAL_GAIN + 16'h1C; address += 4) begin
      if (area_of(address) != AREA_CONFIG)
        continue;
      cfg_write(address, 32'hFFFF_FFFF);
      cfg_expect(address);
      cfg_write(address, 32'h5A5A_A5A5 ^ {16'(address), 16'(address)});
      cfg_expect(address);
    end
    reg_expect(REG_CMD, 32'h0, "(CMD)");
    apb_reset_assert();
    repeat (3) @(posedge pclk);
    apb_reset_release();
    cfg_write(REG_KI, 32'h0000_0101);
    check_first_access();
    cfg_expect_all();

    program_block(8'hFF, 16, 1, 1);
    commit(1);
    fill_tables(0, 16);
    strobe_jitter = 2;
    strobes_on(40);

    // Reset in the pulse, cutting a table read short. TRIG_IGNORED is in the
    // snapshot before the reset and STROBE_FAST is raised while it lasts.
    start_pulse(4);
    wait (win_count >= 8 * 5);
    ignored_trigger();
    repeat (SNAPSHOT_WAIT) @(posedge pclk);
    fork
      apb_xfer(0, table_address(AREA_SP, 2), 0, rdata, error, cycles);
      begin
        #(27.3);
        apb_reset_assert();
      end
    join
    add_fast_strobes(1);
    repeat (4) @(posedge pclk);
    apb_reset_release();

    // First pclk cycle after the reset: EVENTS holds its reset value or a new snapshot
    reg_read(REG_EVENTS, rdata);
    check_first_access();
    if (rdata != 0 && !rdata[EV_STROBE_FAST])
      fail($sformatf("EVENTS reads %h after an APB reset, a snapshot from before the reset", rdata));
    cfg_write(REG_KP, 32'h0000_1234);
    cfg_expect(REG_KP);
    cfg_expect_all();
    repeat (SNAPSHOT_WAIT) @(posedge pclk);
    expect_status(32'h05, "in the pulse after an APB reset");

    wait (p_state == P_DONE);
    fork
      watch_pass(rise, fall);
      finish_pulse(0, ok);
    join
    wait_quiet();
    check_pass_cycles(16, rise, fall, cycles);
    check_tables(AREA_FF, 0, 16);
    check_tables(AREA_ER, 0, 16);
    expect_events();
    expect_pulse_count();

    // APB reset while a host FF write waits for a host pass. The write is cut
    // short and never lands, and the next access gets its own data.
    for (int s = 240; s < 256; s++) begin
      tbl_write(AREA_ER, s, {16'(s * 13 - 2000), 16'(900 - s * 3)});
      tbl_write(AREA_FF, s, ff_word(s));
    end
    cfg_write(REG_PULSE_LEN, 32'd255);
    cfg_write(REG_CTRL, 32'd0);
    commit(1, 1);
    fork
      tbl_write(AREA_FF, 250, 32'h1357_2468, 0, 0);
      begin
        repeat (12) @(posedge pclk);
        #(3.1);
        apb_reset_assert();
      end
    join
    @(posedge pclk);
    apb_reset_release();
    tbl_expect(AREA_FF, 251);
    check_first_access();
    wait_quiet();
    tbl_expect(AREA_FF, 252);

    // The write that the reset cut short was either dropped or done after the pass
    tbl_read(AREA_FF, 250, rdata);
    if (rdata != model.ff[250] && rdata != 32'h1357_2468)
      fail($sformatf("FF[250] is %h after an APB reset cut a write short, expected %h or the written %h",
                     rdata, model.ff[250], 32'h1357_2468));
    $display("NOTE FF write cut short by an APB reset was %s", rdata == model.ff[250] ? "dropped" : "done after the pass");
    model.table_write(AREA_FF, 250, rdata);

    // The block works again after a full configuration
    program_block(8'hFF, 4, 0, 0);
    commit(1);
    expect_events();
    start_pulse(5);
    finish_pulse_checked();
    wait_quiet();
    expect_pulse_count();
    end_test();
  endtask

  // Requests meeting on one table, refused triggers, fast strobes, saturation
  // and unmapped addresses
  task automatic run_collisions();
    bit [31:0] rdata;
    bit [31:0] behind_er;
    bit        error;
    int        cycles;
    int        current;
    bit [31:0] limit_sp [4] = '{{16'(150), 16'(-250)}, {16'(-300), 16'(-1000)},
                                {16'(900), 16'(2000)}, {16'(-40), 16'(-100)}};
    bit [15:0] unmapped [12] = '{16'h001C, 16'h0054, 16'h0058, 16'h005C, 16'h00A0, 16'h00FC,
                                 16'h0100, 16'h1000, 16'h1FFC, 16'h8000, 16'hA000, 16'hFFFC};

    program_block(8'hFF, 24, 1, 2);
    commit(1);
    fill_tables(0, 24);
    strobe_jitter = 1;
    strobes_on(40);

    // Fast strobes between pulses are not counted
    add_fast_strobes(3);
    repeat (10 * strobe_interval) @(posedge clk);

    start_pulse(4);
    wait (win_count >= 8 * 3 + 2);
    current = win_count / 8;
    add_fast_strobes(2);

    // Host against the sequencer during the pulse
    tbl_write(AREA_SP, current + 4, {16'h00C8, 16'h2EE0});
    tbl_write(AREA_FF, current + 5, {16'hF000, 16'h1000});
    tbl_write(AREA_SP, current - 1, {16'h0010, 16'h2000});
    tbl_expect(AREA_SP, current);
    tbl_write(AREA_ER, current + 6, 32'hDEAD_BEEF);
    for (int i = 0; i < 6; i++) begin
      tbl_expect(AREA_FF, (current + 9 + i) % 24);
      tbl_expect(AREA_SP, (current + 11 + i) % 24);
      tbl_expect(AREA_FF, 0);
    end
    tbl_read(AREA_ER, current - 2, behind_er);
    tbl_write(AREA_ER, current - 3, 32'h0123_4567, 0, 0);
    deferred_area.push_back(AREA_ER);
    deferred_slot.push_back(current - 3);
    deferred_data.push_back(32'h0123_4567);
    ignored_trigger();
    finish_pulse_checked();
    if (!model.er_known[current - 2] || behind_er != model.er[current - 2])
      fail($sformatf("ER[%0d] read during the pulse is %h, expected %h", current - 2, behind_er, model.er[current - 2]));
    wait_quiet();
    check_tables(AREA_ER, 0, 24);
    check_tables(AREA_FF, 0, 24);
    check_tables(AREA_SP, current - 1, 6);
    expect_events();

    // Host against a long learning pass started by the host
    for (int s = 228; s < 256; s++) begin
      tbl_write(AREA_ER, s, {16'(s * 7 - 900), 16'(1200 - s * 5)});
      tbl_write(AREA_FF, s, ff_word(s));
    end
    cfg_write(REG_PULSE_LEN, 32'd255);
    cfg_write(REG_CTRL, 32'd0);
    new_learning(2);
    commit(1, 1);
    ignored_trigger();
    tbl_expect(AREA_SP, 3);
    tbl_write(AREA_ER, 253, 32'h7000_9000);
    tbl_write(AREA_FF, 252, 32'h4321_1234);
    tbl_expect(AREA_FF, 250);
    tbl_expect(AREA_ER, 253);
    wait_quiet();
    check_pass_cycles(256, 0.0, 0.0, cycles);
    check_tables(AREA_FF, 236, 20);
    expect_events();

    // Integrator and drive saturation
    cfg_write(REG_PULSE_LEN, 32'd1);
    cfg_write(REG_KI, 32'h0000_7000);
    cfg_write(REG_INT_LIMIT, 32'h0000_0040);
    commit(1);
    tbl_write(AREA_FF, 0, 32'h8010_7FF0);
    tbl_write(AREA_FF, 1, 32'h7FF0_7FF0);
    start_pulse(5);
    finish_pulse_checked();
    if (model.events[EV_INT_SAT] != 1 || model.events[EV_DRIVE_SAT] != 1)
      fail("bench: the saturation pulse does not saturate in the model");
    expect_events();

    // Integrator into the low and then the high limit. The limit is below
    // 2^20, so the limit comparisons meet negative sums whose bit 20 the
    // limit does not share.
    for (int s = 0; s < 4; s++) begin
      tbl_write(AREA_SP, s, limit_sp[s]);
      tbl_write(AREA_FF, s, 32'h0);
    end
    cfg_write(REG_CHAN_MASK, 32'h0);
    cfg_write(REG_PULSE_LEN, 32'd3);
    cfg_write(REG_KP, 32'h0000_0100);
    cfg_write(REG_KI, 32'h0000_1000);
    cfg_write(REG_INT_LIMIT, 32'h0000_3A5C);
    commit(1);
    start_pulse(5);
    finish_pulse_checked();
    if (model.events[EV_INT_SAT] != 1)
      fail("bench: the limit pulse does not reach the integrator limit in the model");
    expect_events();

    // Unmapped offsets, ignored address bits, CMD
    foreach (unmapped[i]) begin
      apb_xfer(0, unmapped[i], 0, rdata, error, cycles);
      if (!error || rdata != 0)
        fail($sformatf("read of unmapped %h ended with pslverr %b and data %h", unmapped[i], error, rdata));
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    reg_expect(REG_KI | 16'h3, model.config_value(REG_KI), "(KI with address bits 1:0 set)");
    cfg_write(REG_KP | 16'h1, 32'h0000_0777);
    cfg_expect(REG_KP);
    reg_write(REG_CMD, 32'h0);
    reg_expect(REG_CMD, 32'h0, "(CMD)");

    // Reads of CMD start nothing, whatever PWDATA holds
    cmd_read(32'h1);
    cmd_read(32'h2);
    cmd_read(32'h3);
    cfg_expect_all();
    expect_status(32'h01, "idle");
    expect_events();
    expect_pulse_count();
    end_test();
  endtask

  // ==========================================================================
  // Recovery after core resets, and commits against triggers
  // ==========================================================================

  // No drive word or diagnostic word since the logs were last consumed
  task automatic expect_no_pulse(input string what);
    if (dac_log.size() != 0)
      fail($sformatf("%s: drive changed to %h at edge %0d", what, dac_log[0].value, dac_log[0].edge_number));
    if (diag_log.size() != 0)
      fail($sformatf("%s: diagnostic word %h at edge %0d", what, diag_log[0].value, diag_log[0].edge_number));
    dac_log.delete();
    diag_log.delete();
  endtask

  // Moves the probe phase so that the next accepted strobe is `offset` into
  // the probe period; only while strobes are paused
  task automatic shift_probe_phase(input int offset);
    if (!strobe_pause)
      fail("bench: the probe phase was moved while strobes run");
    sample_index += longint'((8 + offset - int'(sample_index % 8)) % 8);
  endtask

  // STATUS from the end of an access until 40 pclk cycles after CORE_RESET
  // was last read as 1, which covers the reload. CFG_VALID must read 0 in
  // every read.
  task automatic watch_reload(input string what);
    bit [31:0] status;
    realtime   core_up     = 0.0;
    int        polls       = 0;
    int        valid_reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (status[0]) begin
        if (valid_reads == 0)
          fail($sformatf("%s: STATUS reads %h, CFG_VALID 1 before the next commit", what, status));
        valid_reads++;
      end
      if (status[1])
        core_up = 0.0;
      else if (core_up == 0.0)
        core_up = $realtime;
      if (++polls > 2000) begin
        $display("ERROR %s: core never left reset, STATUS %h", what, status);
        $display("BENCH FAIL");
        $finish;
      end
    end while (core_up == 0.0 || $realtime - core_up < 40.0 * PCLK_PERIOD);
    model.reload();
    model.cfg_valid = 0;
    expect_status(32'h00, what);
  endtask

  // CMD write with COMMIT cut by a one-period core reset `offset` edges after
  // E0. The copy edge is E0 + 2 at the earliest and the count edge three
  // later, so a reset that holds the core at E0 + 5 or earlier (offset up to
  // 4) comes before any answer and must end the commit with pslverr. A later
  // one may meet a commit that has already counted, and either answer is
  // allowed. In both cases the reset leaves the configuration invalid until
  // the next accepted commit.
  //
  // Even offsets hold trig_pulse from release edge 3 for 64 cycles, through
  // the reload. Odd offsets give one trigger on edge 3, which sets no event.
  task automatic commit_across_reset(input int offset);
    bit    error;
    int    cycles;
    int    level = offset % 2 == 0 ? 64 : 1;
    string what  = $sformatf("commit with a core reset %0d edges after E0", offset);

    wait_quiet();
    xfer_across_reset(1, REG_CMD, 32'h1, offset, level, error, cycles);
    if (cycles > COMMIT_LIMIT)
      fail($sformatf("%s answered after %0d pclk cycles, limit %0d", what, cycles, COMMIT_LIMIT));
    if (offset <= 4 && !error)
      fail($sformatf("%s ended without pslverr, before the copy could count", what));

    // Invalid through the reload, and triggers ignored
    watch_reload(what);
    if (level == 1)
      expect_events();
    ignored_trigger();
    expect_events();
    repeat (2 * 8 * rate) @(posedge clk);
    expect_no_pulse(what);

    // New tables, calibration and commit, then a checked pulse
    fill_tables(0, 1);
    calibrate();
    commit(1);
    start_pulse(4);
    finish_pulse_checked();
    $display("NOTE %s: pslverr %b after %0d access cycles, trigger level of %0d from release edge 3",
             what, error, cycles, level);
  endtask

  // ==========================================================================
  // Requests raised after a one-period core reset has begun
  // ==========================================================================

  // rst_n falls a set lead before pclk edge P, the edge that ends the setup
  // phase of a commit or a table write, and rises one clk period later. Up
  // to a lead of 40 ns the request is raised on P, after the fall and no
  // later than the edge that sets CORE_RESET, so the core must never act on
  // it. Beyond that the APB side refuses the transfer at P. Either way the
  // transfer ends with pslverr within 80 ns of the fall. The core's request
  // synchronizers keep sampling through the reset, and the clk phase at P
  // (the time from the last clk edge to P) decides whether they see the
  // line low before it rises. Each lead is therefore taken at three phases.
  localparam real RACE_FIRST       = 17.0;
  localparam real RACE_LAST        = 42.0;
  localparam real RACE_COMMIT_STEP = 0.25;
  localparam real RACE_TABLE_STEP  = 0.5;
  localparam real RACE_ANSWER      = 80.0;
  localparam int  RACE_SETTLE      = 30;
  localparam int  RACE_WRITE_SLOT  = 1234;
  localparam int  RACE_READ_SLOT   = 777;

  real race_phases [3] = '{0.45, 1.3, 2.15};
  int  race_faults     = 0;

  // Every fault of the sweep is printed, and the run fails once at its end
  function automatic void race_fault(string text);
    race_faults++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // Called at a drive point. Returns how many pclk edges ahead P lies, from
  // 3 to 12, taking the edge whose clk phase is nearest `phase`. Ten pclk
  // periods are 15 ps longer than 23 clk periods, so these ten edges give
  // ten phases about 0.87 ns apart, and the phase found is within 0.44 ns
  // of the one asked for.
  function automatic int race_edge(input real phase, output real found);
    realtime first = apb_point - APB_SKEW;
    real     best  = 100.0;
    int      ahead = 3;
    for (int k = 3; k <= 12; k++) begin
      real since = first + real'(k) * PCLK_PERIOD - edge_time;
      real at    = since - clk_period * $floor(since / clk_period);
      real away  = at > phase ? at - phase : phase - at;
      if (clk_period - away < away)
        away = clk_period - away;
      if (away < best) begin
        best  = away;
        ahead = k;
        found = at;
      end
    end
    return ahead;
  endfunction

  // The access phase starts on P, and pready rises on the pclk edge
  // `cycles` - 1 periods after it
  function automatic void race_answer(input string what, input real lead, input bit error, input int cycles,
                                      inout bit missed);
    real after = lead + real'(cycles - 1) * PCLK_PERIOD;
    if (!error) begin
      race_fault($sformatf("%s: ended without pslverr", what));
      missed = 1;
    end
    if (after > RACE_ANSWER) begin
      race_fault($sformatf("%s: ended %0.2f ns after rst_n fell, limit %0.0f ns", what, after, RACE_ANSWER));
      missed = 1;
    end
  endfunction

  task automatic race_reset(input realtime fall);
    #(fall - $realtime);
    rst_n      = 0;
    reset_edge = edge_count;
    model.core_reset();
    #(clk_period);
    rst_n          = 1;
    core_live_edge = edge_count + CORE_RELEASE + 1;
    model.core_reset();
  endtask

  // STATUS until RACE_SETTLE pclk cycles after CORE_RESET is read as 0,
  // which covers the reload. No commit is accepted in the sweep, so
  // CFG_VALID must read 0 throughout.
  task automatic race_settle(input string what, output bit missed);
    bit [31:0] status;
    bit        error;
    int        cycles;
    realtime   core_up = 0.0;
    int        polls   = 0;
    missed = 0;
    do begin
      apb_xfer(0, REG_STATUS, 0, status, error, cycles);
      if (status[0] && !missed) begin
        race_fault($sformatf("%s: STATUS reads %h, CFG_VALID 1 without an accepted commit", what, status));
        missed = 1;
      end
      if (status[1])
        core_up = 0.0;
      else if (core_up == 0.0)
        core_up = $realtime;
      if (++polls > 2000) begin
        $display("ERROR %s: core never left reset, STATUS %h", what, status);
        $display("BENCH FAIL");
        $finish;
      end
    end while (core_up == 0.0 || $realtime - core_up < real'(RACE_SETTLE) * PCLK_PERIOD);
    model.reload();
    model.cfg_valid = 0;
  endtask

  // CMD write with COMMIT
  task automatic race_commit(input real lead, input real phase, output bit missed, output real found);
    bit [31:0] rdata;
    bit        error;
    int        cycles;
    int        ahead;
    realtime   setup_end;
    string     what;

    apb_align();
    ahead     = race_edge(phase, found);
    setup_end = apb_point - APB_SKEW + real'(ahead) * PCLK_PERIOD;
    what      = $sformatf("commit with rst_n falling %0.2f ns before the end of its setup phase, clk phase %0.2f ns",
                          lead, found);
    fork
      begin
        repeat (ahead - 1) apb_align();
        apb_xfer(1, REG_CMD, 32'h1, rdata, error, cycles);
      end
      race_reset(setup_end - lead);
    join

    race_settle(what, missed);
    race_answer(what, lead, error, cycles, missed);
  endtask

  // Table write, and a read of another slot at once after it. The written
  // slot must not hold the word after the reset. A read that is answered
  // must return what its slot holds, and not the data of the read before
  // it, which was of the written slot.
  task automatic race_table(input real lead, input real phase, input bit [31:0] word, output bit missed,
                            output real found);
    bit [31:0] rdata;
    bit [31:0] read_data;
    bit [31:0] held;
    bit        write_error;
    bit        read_error;
    bit        error;
    int        cycles;
    int        read_cycles;
    int        ahead;
    realtime   setup_end;
    string     what;

    apb_align();
    ahead     = race_edge(phase, found);
    setup_end = apb_point - APB_SKEW + real'(ahead) * PCLK_PERIOD;
    what      = $sformatf("SP[%0d] write with rst_n falling %0.2f ns before the end of its setup phase, clk phase %0.2f ns",
                          RACE_WRITE_SLOT, lead, found);
    fork
      begin
        repeat (ahead - 1) apb_align();
        apb_xfer(1, table_address(AREA_SP, RACE_WRITE_SLOT), word, rdata, write_error, cycles);
        apb_xfer(0, table_address(AREA_SP, RACE_READ_SLOT), 0, read_data, read_error, read_cycles);
      end
      race_reset(setup_end - lead);
    join

    race_settle(what, missed);
    race_answer(what, lead, write_error, cycles, missed);
    if (read_cycles > TABLE_WAITS + 1) begin
      race_fault($sformatf("%s: the read after it ended after %0d wait states", what, read_cycles - 1));
      missed = 1;
    end

    // Both slots read back after the reload
    apb_xfer(0, table_address(AREA_SP, RACE_READ_SLOT), 0, held, error, cycles);
    if (error) begin
      race_fault($sformatf("%s: read of SP[%0d] after the reload ended with pslverr", what, RACE_READ_SLOT));
      missed = 1;
    end else if (!read_error && read_data != held) begin
      race_fault($sformatf("%s: the read of SP[%0d] at once after it returned %h, the slot holds %h",
                           what, RACE_READ_SLOT, read_data, held));
      missed = 1;
    end
    apb_xfer(0, table_address(AREA_SP, RACE_WRITE_SLOT), 0, held, error, cycles);
    if (error) begin
      race_fault($sformatf("%s: read of SP[%0d] after the reload ended with pslverr", what, RACE_WRITE_SLOT));
      missed = 1;
    end else if (held == word) begin
      race_fault($sformatf("%s: ended with pslverr, but SP[%0d] holds its word %h after the reset",
                           what, RACE_WRITE_SLOT, word));
      missed = 1;
    end
  endtask

  // Commits at every lead and phase, then table writes. Each table write
  // has its own word, and the slots are written once beforehand, so that
  // neither slot holds a word that a later step writes.
  task automatic request_race_sweep();
    int        points        = 0;
    int        missed_points = 0;
    bit        missed;
    real       found;
    bit [31:0] rdata;
    realtime   start         = $realtime;

    wait_quiet();
    for (int kind = 0; kind < 2; kind++) begin
      real   step  = kind == 0 ? RACE_COMMIT_STEP : RACE_TABLE_STEP;
      int    count = $rtoi((RACE_LAST - RACE_FIRST) / step + 0.5) + 1;
      string name  = kind == 0 ? "commits" : "table writes";

      if (kind == 1) begin
        tbl_write(AREA_SP, RACE_READ_SLOT, 32'h5A3C_0F96);
        tbl_write(AREA_SP, RACE_WRITE_SLOT, 32'h0123_4567);
        tbl_read(AREA_SP, RACE_WRITE_SLOT, rdata);
      end
      foreach (race_phases[p]) begin
        int    misses  = 0;
        real   lowest  = 100.0;
        real   highest = -1.0;
        string leads   = "";
        for (int n = 0; n < count; n++) begin
          real lead = RACE_FIRST + real'(n) * step;
          if (kind == 0)
            race_commit(lead, race_phases[p], missed, found);
          else
            race_table(lead, race_phases[p], {16'hC0DE, 16'(points)}, missed, found);
          points++;
          if (found < lowest)
            lowest = found;
          if (found > highest)
            highest = found;
          if (missed) begin
            misses++;
            leads = {leads, $sformatf(" %0.2f", lead)};
          end
        end
        missed_points += misses;
        $display("NOTE %0d %s with rst_n falling %0.2f to %0.2f ns before the end of the setup phase, clk phase %0.2f to %0.2f ns: %0d failed%s",
                 count, name, RACE_FIRST, RACE_LAST, lowest, highest, misses, misses > 0 ? {", leads", leads} : "");
      end
    end
    if (race_faults > 0)
      fail($sformatf("%0d of %0d points of requests raised after a one-period core reset began failed, %0d faults",
                     missed_points, points, race_faults));
    $display("NOTE %0d points of requests raised after a one-period core reset began, %0.1f us", points,
             ($realtime - start) / 1000.0);
  endtask

  // Core resets in a pulse and in a learning pass. Triggers are ignored
  // until the host has rewritten the tables and committed.
  task automatic run_reset_recovery();
    longint abort_edge;
    longint idle_edge;
    int     pass_cycles;
    bit     ok;

    program_block(8'hFF, 8, 0, 0);
    commit(1);
    fill_tables(0, 8);
    strobes_on(50);
    start_pulse(5);
    finish_pulse_checked();

    start_pulse(5);
    wait (win_count >= 8 * 3 + 5);
    core_reset_assert();
    abort_edge = reset_edge;
    repeat (6) @(posedge pclk);
    expect_status(32'h02, "in a core reset");
    core_reset_release();
    shift_probe_phase(3);
    finish_aborted_pulse(abort_edge);

    // Reloaded but invalid: no trigger starts a pulse before the commit
    wait_core_up();
    cfg_expect_all();
    ignored_trigger();
    repeat (20) @(posedge clk);
    start_pulse(4, 0);
    start_pulse(1, 0);
    repeat (12 * 8 * rate) @(posedge clk);
    expect_no_pulse("trigger after a core reset, before the commit");
    expect_invalid_after_reload();
    if (frame_offset == 0)
      fail("bench: the restart after the core reset is at window offset 0");
    $display("NOTE window position restarted %0d samples into the probe period", frame_offset);
    expect_events();
    expect_pulse_count();

    // New tables and calibration, then the commit allows triggers again
    forget_tables();
    fill_tables(0, 8);
    calibrate();
    cfg_write(REG_KP, 32'h0000_0512);
    ignored_trigger();
    repeat (4 * 8 * rate) @(posedge clk);
    expect_no_pulse("trigger after the tables were rewritten, before the commit");
    commit(1);
    expect_events();
    start_pulse(2);
    finish_pulse_checked();
    start_pulse(7);
    finish_pulse_checked();
    expect_events();
    expect_pulse_count();

    // Reset in the pass that follows a pulse of 64 slots
    program_block(8'hFF, 64, 1, 2);
    calibrate();
    commit(1);
    fill_tables(0, 64);
    repeat (50 * strobe_interval) @(posedge clk);
    start_pulse(4);
    finish_pulse_checked();
    wait_quiet();
    check_pass_cycles(64, 0.0, 0.0, pass_cycles);

    start_pulse(5);
    wait (p_state == P_DONE);
    idle_edge = win_e0[win_count - 1] + LATENCY + 8 * rate;
    fork
      finish_pulse(0, ok);
      core_reset_at(idle_edge + 4 + pass_cycles / 2);
    join
    model.core_reset();
    repeat (10) @(posedge clk);
    core_reset_release();
    shift_probe_phase(5);

    // Triggers are ignored before the commit, also once the tables are rewritten
    wait_core_up();
    expect_invalid_after_reload();
    ignored_trigger();
    forget_tables();
    for (int s = 0; s < 64; s++) begin
      tbl_write(AREA_SP, s, sp_word(s + 17));
      tbl_write(AREA_FF, s, ff_word(s + 40));
    end
    start_pulse(4, 0);
    repeat (10 * 8 * rate) @(posedge clk);
    expect_no_pulse("trigger after a core reset in a pass, before the commit");
    expect_events();
    expect_pulse_count();

    calibrate();
    cfg_write(REG_KP, 32'h0000_0455);
    commit(1);
    expect_events();
    start_pulse(3);
    finish_pulse_checked();
    wait_quiet();
    check_tables(AREA_FF, 0, 64);
    check_tables(AREA_ER, 0, 64);
    check_tables(AREA_SP, 0, 4);
    expect_events();
    expect_pulse_count();

    // Commits cut by a one-period core reset, from before the request can
    // reach the core to well after the earliest count edge, each with
    // strobes on release edges 3 and 4 and a trigger from edge 3
    cfg_write(REG_PULSE_LEN, 32'd0);
    cfg_write(REG_CTRL, 32'd0);
    commit(1);
    for (int offset = -2; offset <= 11; offset++)
      commit_across_reset(offset);
    expect_pulse_count();

    // Requests raised between the fall of rst_n and CORE_RESET, then a
    // commit and a checked pulse
    request_race_sweep();
    expect_events();
    fill_tables(0, 1);
    calibrate();
    commit(1);
    start_pulse(4);
    finish_pulse_checked();
    expect_pulse_count();
    end_test();
  endtask

  function automatic longint first_edge_after(realtime t);
    return edge_count + longint'($floor((t - edge_time) / clk_period)) + 1;
  endfunction

  // Pulse length and gains of the two configurations of the sweep
  task automatic sweep_config(input int index);
    cfg_write(REG_PULSE_LEN, index == 0 ? 32'd1 : 32'd2);
    cfg_write(REG_KP,        index == 0 ? 32'h0000_0337 : 32'h0000_0A21);
    cfg_write(REG_KI,        index == 0 ? 32'h0000_00A5 : 32'h0000_0193);
    cfg_write(REG_MIMO_12,   index == 0 ? 32'h0000_02E9 : 32'h0000_FC40);
  endtask

  // CMD write with a trigger `offset` core edges after the first core edge
  // that follows the end of its setup phase. The copy edge is not seen at the
  // ports, so triggers are placed against this edge and the outcome judged
  // from pslverr and the pulse. Strobes stay paused until both are done, so
  // a trigger held up to the count edge starts its pulse at the same strobe.
  localparam int CMD_LEAD = 3;

  task automatic commit_with_trigger(input bit [31:0] command, input int offset, input int level, output bit error);
    bit [31:0] rdata;
    int        cycles;
    realtime   setup_end;
    longint    trigger;

    strobe_pause = 1;
    repeat (10) @(posedge pclk);
    apb_align();
    setup_end = apb_point + real'(CMD_LEAD + 1) * PCLK_PERIOD - APB_SKEW;
    trigger   = first_edge_after(setup_end) + longint'(offset);
    if (trigger <= edge_count + 1) begin
      fail($sformatf("bench: trigger %0d edges after the setup phase of CMD cannot be placed", offset));
      trigger = edge_count + 2;
    end
    fork
      begin
        repeat (CMD_LEAD) apb_align();
        apb_xfer(1, REG_CMD, command, rdata, error, cycles);
      end
      begin
        trig_extra = level;
        trigger_at(trigger, 1);
      end
    join
    if (cycles > COMMIT_LIMIT)
      fail($sformatf("commit answered after %0d pclk cycles, limit %0d", cycles, COMMIT_LIMIT));
  endtask

  // Checks the pulse of a sweep step against the shadow the commit outcome
  // gives, then that no further drive follows and that EVENTS agree
  task automatic finish_sweep_pulse(input string what);
    bit [31:0] rdata;
    string     first;
    p_length = int'(model.shadow.pulse_len_m1) + 1;
    strobe_pause = 0;
    wait (p_state == P_DONE);
    wait (edge_count >= win_e0[win_count - 1] + LATENCY + 8 * rate + 12);
    model_pulse();
    if (compare_pulse(0, 0, 1, first) != 0)
      fail($sformatf("%s: pulse of %0d slots: %s", what, p_length, first));
    model.pulse_end();
    p_state = P_IDLE;

    repeat (3 * 8 * 8 * rate) @(posedge clk);
    if (dac_log.size() != 0)
      fail($sformatf("%s: drive change to %h at edge %0d after the planned pulse end",
                     what, dac_log[0].value, dac_log[0].edge_number));
    dac_log.delete();
    diag_log.delete();
    repeat (SNAPSHOT_WAIT) @(posedge pclk);
    reg_read(REG_EVENTS, rdata);
    if (rdata != {28'd0, model.events})
      fail($sformatf("%s: EVENTS %h, expected %h", what, rdata, model.events));
    model.events = 4'(rdata);
  endtask

  // Commits against triggers placed from before the request to well after the
  // count edge. The crossing delay is not known, so the sweep spans
  // -4 to +14 edges, enough to cover C-2 to C+5 for a copy edge C between
  // two and nine edges after the setup phase. Every step must give either a
  // refused commit and a pulse with the old shadow, or an accepted commit
  // and a pulse with the new one, and the refused steps must all come first.
  task automatic commit_trigger_sweep(output int first_new);
    bit    error;
    int    held;
    int    last_old  = -100;
    bit    use_new;
    string what;

    first_new = 100;
    sweep_config(0);
    commit(1);
    held = 0;
    fill_tables(0, 4);
    repeat (64 * rate) @(posedge clk);

    for (int offset = -4; offset <= 14; offset++) begin
      sweep_config(1 - held);
      commit_with_trigger(32'h1, offset, 0, error);
      use_new = !error;
      if (use_new) begin
        model.commit();
        held = 1 - held;
        if (offset < first_new)
          first_new = offset;
      end else begin
        last_old = offset;
      end
      what = $sformatf("commit with a trigger %0d edges after its setup phase", offset);
      finish_sweep_pulse(what);
      $display("NOTE trigger %0d edges after the setup phase of CMD: pslverr %b, pulse of %0d slots with the %s shadow",
               offset, error, p_length, use_new ? "new" : "old");
    end
    if (last_old < -4 || first_new > 14)
      fail($sformatf("the sweep did not give both outcomes: last refused step %0d, first accepted step %0d", last_old, first_new));
    else if (last_old > first_new)
      fail($sformatf("a commit was refused at step %0d after one was accepted at step %0d", last_old, first_new));
    else
      $display("NOTE commits refused up to step %0d and accepted from step %0d on", last_old, first_new);
    expect_pulse_count();

    // A level of three triggers from the first accepted step: one pulse,
    // and TRIG_IGNORED stays set through the commit's clear
    sweep_config(1 - held);
    commit_with_trigger(32'h1, first_new, 2, error);
    if (!error) begin
      model.commit();
      held = 1 - held;
    end
    model.events[EV_TRIG_IGNORED] = 1;
    $display("NOTE trigger level from step %0d: pslverr %b", first_new, error);
    finish_sweep_pulse("commit with a trigger level of three cycles");

    // A learning start with a trigger one step later: either the trigger wins
    // and the start is refused, or the pass runs and the trigger is ignored
    commit_with_trigger(32'h2, first_new + 1, 0, error);
    $display("NOTE trigger one step after the first accepted step of a learning start: pslverr %b", error);
    if (error) begin
      finish_sweep_pulse("learning start refused by a trigger");
    end else begin
      p_state = P_IDLE;
      model.commit();
      model.learn_pass(int'(model.shadow.pulse_len_m1) + 1);
      model.events[EV_TRIG_IGNORED] = 1;
      strobe_pause = 0;
      wait_quiet();
      expect_no_pulse("trigger in the copy of a learning start");
      for (int s = 0; s <= int'(model.shadow.pulse_len_m1); s++)
        if (model.ff_known[s])
          tbl_expect(AREA_FF, s);
      expect_events();
    end
    expect_pulse_count();
  endtask

  // CMD write with a trigger `offset` core edges after the first core edge
  // that follows its setup phase, while strobes run. The strobes are retimed
  // so that position 0 is sampled three edges after the trigger: a trigger
  // held to the count edge and one accepted at once then start window 0 at
  // the same strobe, and the first window of a held trigger falls on the
  // count edge when the trigger comes one edge after the copy edge.
  localparam int MASK_LEAD = 16;

  task automatic commit_before_trigger(input int offset, output bit error);
    bit [31:0] rdata;
    int        cycles;
    realtime   setup_end;
    longint    trigger;
    longint    earliest;

    strobe_pause = 1;
    apb_align();
    setup_end = apb_point + real'(MASK_LEAD + 1) * PCLK_PERIOD - APB_SKEW;
    trigger   = first_edge_after(setup_end) + longint'(offset);

    // Earliest restart after the last accepted strobe, then whole windows on
    earliest    = edge_count + 2 + longint'(strobe_interval);
    next_strobe = trigger + 3 - longint'(((8 - model.position) % 8) * strobe_interval);
    while (next_strobe - longint'(8 * strobe_interval) >= earliest)
      next_strobe -= longint'(8 * strobe_interval);
    if (next_strobe < earliest)
      fail($sformatf("bench: no strobe schedule puts position 0 three edges after a trigger %0d edges on", offset));
    strobe_pause = 0;

    fork
      begin
        repeat (MASK_LEAD) apb_align();
        apb_xfer(1, REG_CMD, 32'h1, rdata, error, cycles);
      end
      trigger_at(trigger, 1);
    join
    if (cycles > COMMIT_LIMIT)
      fail($sformatf("commit answered after %0d pclk cycles, limit %0d", cycles, COMMIT_LIMIT));
  endtask

  // The mask goes from all channels to 1, 3, 5 and 7 excluded, to channel 5
  // alone and back to all. Each new mask is committed with the trigger one
  // edge later per try, starting where the commit is refused, so that the
  // accepted commit is the last one ahead of the trigger that the
  // specification lets through. Every try gives a pulse, checked against the
  // old shadow when the commit was refused and the new one when accepted.
  task automatic mask_commit_steps(input int start);
    bit [7:0] masks [4] = '{8'hFF, 8'h55, 8'h20, 8'hFF};
    int       offset    = start;
    bit       error;

    cfg_write(REG_PULSE_LEN, 32'd1);
    high_gain();
    foreach (masks[i]) begin
      int refused = 0;
      cfg_write(REG_CHAN_MASK, {24'h0, masks[i]});
      do begin
        commit_before_trigger(offset, error);
        if (!error)
          model.commit();
        finish_sweep_pulse($sformatf("CHAN_MASK %h committed with a trigger %0d edges after its setup phase, pslverr %b",
                                     masks[i], offset, error));
        if (error) begin
          refused++;
          offset++;
        end
      end while (error && refused < 12);
      if (error)
        fail($sformatf("no commit of CHAN_MASK %h was accepted with the trigger up to %0d edges after the setup phase",
                       masks[i], offset));
      else if (refused == 0)
        fail($sformatf("bench: the first commit of CHAN_MASK %h was accepted, so it is not shown to be the closest",
                       masks[i]));
      else
        $display("NOTE CHAN_MASK %h accepted with the trigger %0d edges after the setup phase, refused one edge earlier",
                 masks[i], offset);
      offset -= 2;
    end
    expect_pulse_count();
  endtask

  // ==========================================================================
  // Coefficient words over the whole range
  // ==========================================================================

  // Zero, the most negative word, 0.5 to 1.5, 1.5 to 2.0, other negative
  // words, a Booth pattern, small positive words, or any word
  function automatic bit [15:0] range_coefficient(int range, int pattern);
    bit [31:0] draw = $urandom();
    case (range)
      0:       return 16'h0000;
      1:       return 16'h8000;
      2:       return 16'h2000 + 16'(draw % 32'h4000);
      3:       return 16'h6000 + 16'(draw[12:0]);
      4:       return 16'h8001 + 16'(draw % 32'h7FFF);
      5:       return BOOTH_SET[pattern];
      6:       return 16'h0001 + 16'(draw % 32'h1FFF);
      default: return draw[15:0];
    endcase
  endfunction

  function automatic bit [15:0] signed_draw(int low, int span);
    bit [31:0] draw  = $urandom();
    int        value = low + int'(draw[23:0] % 24'(span));
    return draw[31] ? 16'(-value) : 16'(value);
  endfunction

  // Over eight sets every window position meets every range in both words
  task automatic range_coefficients(input int set);
    for (int p = 0; p < 8; p++) begin
      bit [15:0] cosine = range_coefficient((p + 3 * set) % 8, set % 8);
      bit [15:0] sine   = range_coefficient((p + 5 * set + 2) % 8, (set + 3) % 8);
      cfg_write(REG_DEMOD_COEF + 16'(4 * p), {sine, cosine});
    end
  endtask

  // One part of each gain is 0.56 to 1.31 and the other at most 0.5. A change
  // of one in a lane result then moves the calibrated channel in most
  // updates, while the vector sum stays mostly clear of its limits.
  task automatic range_gains(input int set);
    for (int k = 0; k < 8; k++) begin
      bit [15:0] major = signed_draw(16'h2400, 16'h3000);
      bit [15:0] minor = signed_draw(16'h0100, 16'h1F00);
      cfg_write(REG_CAL_GAIN + 16'(4 * k), (k + set) % 2 ? {major, minor} : {minor, major});
    end
  endtask

  // Set points and feedforward words are kept moderate, so that the drive
  // saturates in a few updates only
  task automatic range_tables(input int count);
    for (int s = 0; s < count; s++) begin
      tbl_write(AREA_SP, s, {signed_draw(0, 6000), signed_draw(0, 6000)});
      tbl_write(AREA_FF, s, {signed_draw(0, 14000), signed_draw(0, 14000)});
    end
  endtask

  // Amplitude and phase of every probe are drawn anew at each clk edge, so
  // that each sample lands anywhere in the 14-bit range. Amplitudes reach
  // 1.5 times full scale, so some samples sit at either limit.
  bit probe_scramble = 0;

  task automatic scramble_probes();
    probe_scramble = 1;
    fork
      while (probe_scramble) begin
        @(posedge clk);
        for (int k = 0; k < 8; k++) begin
          amplitude[k] = real'($urandom_range(12288, 0));
          phase_deg[k] = real'($urandom_range(359, 0));
        end
      end
    join_none
  endtask

  // Demodulation coefficients over the whole 16-bit range with random
  // probes, eight sets with every channel and two with a partial mask,
  // each a pulse of four slots checked against the model
  task automatic coefficient_range_sweep();
    localparam int LENGTH = 4;
    bit [7:0] masks [2] = '{8'h6D, 8'h92};
    real      saved_amplitude [8];
    real      saved_phase [8];

    // Loop settings
    cfg_write(REG_CTRL,       32'h0);
    cfg_write(REG_CHAN_MASK,  32'hFF);
    cfg_write(REG_PULSE_LEN,  32'(LENGTH - 1));
    cfg_write(REG_KP,         32'h0000_1BF5);
    cfg_write(REG_KI,         32'h0000_0123);
    cfg_write(REG_INT_LIMIT,  32'h0000_2F3B);
    cfg_write(REG_MIMO_11,    32'h0000_3E17);
    cfg_write(REG_MIMO_12,    32'h0000_02E9);
    cfg_write(REG_MIMO_21,    32'h0000_FD13);
    cfg_write(REG_MIMO_22,    32'h0000_3E4B);

    // Random probes at full envelope
    saved_amplitude = amplitude;
    saved_phase     = phase_deg;
    idle_level      = 1.0;
    envelope        = 1.0;
    scramble_probes();

    // All channels
    for (int set = 0; set < 8; set++) begin
      range_coefficients(set);
      range_gains(set);
      for (int p = 0; p < 8; p++)
        cfg_expect(REG_DEMOD_COEF + 16'(4 * p));
      range_tables(LENGTH);
      commit(1);
      start_pulse(3);
      finish_pulse_checked();
    end

    // Partial masks
    foreach (masks[i]) begin
      cfg_write(REG_CHAN_MASK, {24'h0, masks[i]});
      range_coefficients(8 + i);
      range_gains(8 + i);
      range_tables(LENGTH);
      commit(1);
      start_pulse(3);
      finish_pulse_checked();
    end

    // Probes back to the cavity model
    probe_scramble = 0;
    @(posedge clk);
    amplitude  = saved_amplitude;
    phase_deg  = saved_phase;
    idle_level = 0.05;

    check_tables(AREA_ER, 0, LENGTH);
    expect_events();
    expect_pulse_count();
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  function automatic realtime pclk_edge_after(realtime t);
    realtime rise = PCLK_PHASE + PCLK_PERIOD * $ceil((t - PCLK_PHASE) / PCLK_PERIOD);
    if (rise <= t)
      rise += PCLK_PERIOD;
    return rise;
  endfunction

  // rst_n rises 1.3 ns after a clk edge chosen so that a pclk edge follows
  // edge 1 of the release by at least 0.2 ns and the second pclk edge after
  // edge 1 comes before edge 4. A table write whose setup phase ends on the
  // fourth pclk edge after edge 1 must then be done when the units leave
  // reset at once, in test mode, and refused when they leave it on edge 3.
  // Edge 1 carries a strobe, and a trigger comes on edge 1 in test mode and
  // on edge 2 out of it.
  task automatic core_release_timed(input bit bypass, output longint first_edge);
    realtime   latest = 3.0 * clk_period - PCLK_PERIOD - 0.5;
    realtime   edge_one;
    realtime   pclk_one;
    bit [31:0] word  = $urandom();
    bit [31:0] rdata;
    bit        error;
    int        cycles;
    int        tries = 0;

    // Release edge
    strobe_pause = 1;
    forever begin
      @(posedge clk);
      edge_one = $realtime + clk_period;
      pclk_one = pclk_edge_after(edge_one);
      if (pclk_one - edge_one >= 0.2 && pclk_one - edge_one <= latest)
        break;
      if (++tries > 100) begin
        $display("ERROR a clk period of %0.3f ns gives no release edge for the timed table write", clk_period);
        $display("BENCH FAIL");
        $finish;
      end
    end
    #(1.3);
    rst_n          = 1;
    first_edge     = edge_count + 1;
    core_live_edge = bypass ? first_edge : first_edge + CORE_RELEASE;
    model.core_reset();
    fast_edges.push_back(first_edge);
    next_strobe    = bypass ? first_edge + strobe_interval : first_edge + CORE_RELEASE;
    strobe_pause   = 0;
    trig_accept    = 0;
    trig_counts    = 1;
    trig_edge      = bypass ? first_edge : first_edge + 1;

    // Timed table write
    #(pclk_one + 2.0 * PCLK_PERIOD + APB_SKEW - $realtime);
    apb_point = $realtime;
    apb_xfer(1, table_address(AREA_ER, 7), word, rdata, error, cycles);
    if (bypass && (error || cycles > TABLE_WAITS + 1))
      fail($sformatf("test mode: ER write decided on the fourth pclk edge after the release ended with pslverr %b after %0d access cycles",
                     error, cycles));
    if (!bypass && !error)
      fail("ER write decided on the fourth pclk edge after the release was done before the core left reset");
    if (!error)
      model.table_write(AREA_ER, 7, word);
  endtask

  // APB reset of three pclk cycles in test mode. The APB side leaves reset
  // as presetn rises, so a read set up in the first pclk cycle after it is
  // answered without a wait state.
  task automatic apb_reset_test_mode(input bit [15:0] address, input bit [31:0] mask, input bit [31:0] expected,
                                     input string what);
    bit [31:0] rdata;
    bit        error;
    int        cycles;
    apb_align();
    apb_reset_assert();
    repeat (3) apb_align();
    presetn = 1;
    apb_xfer(0, address, 0, rdata, error, cycles);
    if (cycles != 1 || error || (rdata & mask) != expected)
      fail($sformatf("test mode: %s read in the first pclk cycle after presetn rose took %0d access cycles, pslverr %b, data %h",
                     what, cycles, error, rdata));
  endtask

  // Operation, an APB reset and a core reset in a pulse, all in test mode,
  // then the core reset that must follow test mode
  task automatic test_mode_resets();
    bit [31:0] rdata;
    longint    abort_edge;
    longint    first_edge;

    // Core reset, then test mode
    wait_quiet();
    core_reset_assert();
    repeat (4) @(posedge clk);
    #(3.1);
    test_mode = 1;
    repeat (4) @(posedge pclk);
    expect_status(32'h02, "in a core reset in test mode");
    apb_reset_test_mode(REG_ID, 32'hFFFF_FF00, {ID_CODE, VERSION, 8'h00}, "ID");
    expect_status(32'h02, "in a core reset after an APB reset in test mode");

    // Release in test mode
    core_release_timed(1, first_edge);
    wait_core_up();
    expect_invalid_after_reload();
    expect_events();
    cfg_expect_all();

    // Tables and a pulse in test mode
    program_block(8'hFF, 2, 0, 0);
    fill_tables(0, 2);
    check_tables(AREA_SP, 0, 2);
    check_tables(AREA_FF, 0, 2);
    if (model.er_known[7])
      tbl_expect(AREA_ER, 7);
    calibrate();
    commit(1);
    expect_status(32'h01, "after a commit in test mode");
    start_pulse(4);
    finish_pulse_checked();
    check_tables(AREA_ER, 0, 2);
    expect_pulse_count();

    // APB reset in test mode
    apb_reset_test_mode(REG_CHAN_MASK, 32'hFFFF_FFFF, 32'hFF, "CHAN_MASK");
    cfg_expect_all();
    program_block(8'hFF, 2, 0, 0);
    calibrate();
    commit(1);

    // Core reset in a pulse in test mode
    start_pulse(4);
    wait (win_count >= 5);
    core_reset_assert();
    abort_edge = reset_edge;
    repeat (4) @(posedge pclk);
    expect_status(32'h02, "in a core reset in test mode");
    tbl_write(AREA_FF, 1, $urandom(), 1);
    reg_read(REG_EVENTS, rdata, 1);
    commit(0);

    // In test mode the units leave reset as rst_n rises, so rst_n is held
    // low well past two pclk periods, or the APB side could miss the reset.
    #(150.0);
    core_release_timed(1, first_edge);
    finish_aborted_pulse(abort_edge);
    wait_core_up();
    expect_invalid_after_reload();
    expect_events();
    expect_pulse_count();
    fill_tables(0, 2);
    calibrate();
    commit(1);
    start_pulse(3);
    finish_pulse_checked();
    check_tables(AREA_ER, 0, 2);

    // Outputs are not defined from the fall of test_mode to the next core
    // reset, so the monitor and the strobes are off in between.
    wait_quiet();
    monitor_on = 0;
    strobe_run = 0;
    repeat (4) @(posedge clk);
    #(3.1);
    test_mode = 0;
    repeat (5) @(posedge clk);

    // Core reset after test mode
    core_reset_assert();
    dac_log.delete();
    diag_log.delete();
    dac_last  = '0;
    diag_last = '0;
    #(1.0);
    if (dac_valid || dac_data != 0 || diag_valid || diag_data != 0)
      fail($sformatf("outputs not cleared 1 ns after the core reset that follows test mode: dac %b %h, diag %b %h",
                     dac_valid, dac_data, diag_valid, diag_data));
    monitor_on  = 1;
    next_strobe = edge_count + 2;
    strobe_run  = 1;
    #(150.0);
    core_release_timed(0, first_edge);
    wait_core_up();
    expect_invalid_after_reload();
    expect_events();
    cfg_expect_all();
    fill_tables(0, 2);
    calibrate();
    commit(1);
    start_pulse(3);
    finish_pulse_checked();
    check_tables(AREA_ER, 0, 2);
    expect_events();
    expect_pulse_count();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    string test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($urandom(7919));

    // Twice the longest run seen with two lanes
    case (test)
      "workload":   watchdog_ns = 1.5e6;
      "partial":    watchdog_ns = 1.5e6;
      "learn_full": watchdog_ns = 1.4e7;
      "dr5_bank":   watchdog_ns = 2.5e6;
      "rst_core":   watchdog_ns = 4.0e6;
      "reset_recovery": watchdog_ns = 2.5e6;
      default:      watchdog_ns = 2.0e6;
    endcase

    start_block();
    case (test)
      "workload":   run_workload(8'hFF, "");
      "partial":    run_workload(8'h55, "partial");
      "learn_full": run_learn_full();
      "dr5_bank":   run_dr5_bank();
      "dr1_phase":  run_dr1_phase();
      "dr3_commit": run_dr3_commit();
      "dr4_reload": run_dr4_reload();
      "dr6_short":  run_dr6_short();
      "rst_core":   run_rst_core();
      "rst_apb":    run_rst_apb();
      "collisions": run_collisions();
      "reset_recovery": run_reset_recovery();
      default: begin
        $display("ERROR unknown run %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
