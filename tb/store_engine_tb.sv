`timescale 1ns/1ps

// Self-checking testbench of the store engine
module store_engine_tb #(
    parameter int TRACKED_OPS = 3
);

  import store_engine_ref::*;
  import store_engine_bench::*;

  localparam real FAB_PERIOD_NS = 4.0;
  localparam int  FAB_RESET_CYCLES = 4;
  localparam int  FAB_RESET_TO_CORE_CYCLES = 4;
  localparam int  SWEEP_CYCLES = 44;

  // Clocks and resets
  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 1;
  logic fab_rst_n = 1;
  int   core_reset_cycles = 64;
  bit   first_core_reset = 1;
  bit   first_fab_reset = 1;
  string test_name;
  real   watchdog_ns;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge fab_clk)
    fab_cycle <= fab_cycle + 1;

  // Lane ports
  logic [7:0]   cmd_valid;
  logic [7:0]   cmd_ready;
  logic [7:0]   cmd_first;
  logic [7:0]   cmd_last;
  logic [127:0] cmd_data [8];
  logic [7:0]   req_valid;
  logic [7:0]   req_ready;
  logic [17:0]  req_addr [8];
  logic [7:0]   rsp_valid;
  logic [255:0] rsp_data [8];
  logic [7:0]   bar_valid;
  logic [15:0]  bar_id [8];
  logic [7:0]   bar_error;
  logic [7:0]   wr_valid;
  logic [48:0]  wr_addr [8];
  logic [255:0] wr_data [8];
  logic [31:0]  wr_strb [8];
  logic [8:0]   wr_tag [8];
  logic [7:0]   credit;
  logic [7:0]   ack_valid;
  logic [8:0]   ack_tag [8];

  // Test and AHB-Lite ports
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;
  logic        ahb_hsel;
  logic [7:0]  ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // The engine is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  store_engine dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),

    .sm0_cmd_valid(cmd_valid[0]),
    .sm0_cmd_ready(cmd_ready[0]),
    .sm0_cmd_first(cmd_first[0]),
    .sm0_cmd_last(cmd_last[0]),
    .sm0_cmd_data(cmd_data[0]),
    .sm0_req_valid(req_valid[0]),
    .sm0_req_ready(req_ready[0]),
    .sm0_req_addr(req_addr[0]),
    .sm0_rsp_valid(rsp_valid[0]),
    .sm0_rsp_data(rsp_data[0]),
    .sm0_bar_valid(bar_valid[0]),
    .sm0_bar_id(bar_id[0]),
    .sm0_bar_error(bar_error[0]),
    .l2x0_wr_valid(wr_valid[0]),
    .l2x0_wr_addr(wr_addr[0]),
    .l2x0_wr_data(wr_data[0]),
    .l2x0_wr_strb(wr_strb[0]),
    .l2x0_wr_tag(wr_tag[0]),
    .l2x0_credit(credit[0]),
    .l2x0_ack_valid(ack_valid[0]),
    .l2x0_ack_tag(ack_tag[0]),

    .sm1_cmd_valid(cmd_valid[1]),
    .sm1_cmd_ready(cmd_ready[1]),
    .sm1_cmd_first(cmd_first[1]),
    .sm1_cmd_last(cmd_last[1]),
    .sm1_cmd_data(cmd_data[1]),
    .sm1_req_valid(req_valid[1]),
    .sm1_req_ready(req_ready[1]),
    .sm1_req_addr(req_addr[1]),
    .sm1_rsp_valid(rsp_valid[1]),
    .sm1_rsp_data(rsp_data[1]),
    .sm1_bar_valid(bar_valid[1]),
    .sm1_bar_id(bar_id[1]),
    .sm1_bar_error(bar_error[1]),
    .l2x1_wr_valid(wr_valid[1]),
    .l2x1_wr_addr(wr_addr[1]),
    .l2x1_wr_data(wr_data[1]),
    .l2x1_wr_strb(wr_strb[1]),
    .l2x1_wr_tag(wr_tag[1]),
    .l2x1_credit(credit[1]),
    .l2x1_ack_valid(ack_valid[1]),
    .l2x1_ack_tag(ack_tag[1]),

    .sm2_cmd_valid(cmd_valid[2]),
    .sm2_cmd_ready(cmd_ready[2]),
    .sm2_cmd_first(cmd_first[2]),
    .sm2_cmd_last(cmd_last[2]),
    .sm2_cmd_data(cmd_data[2]),
    .sm2_req_valid(req_valid[2]),
    .sm2_req_ready(req_ready[2]),
    .sm2_req_addr(req_addr[2]),
    .sm2_rsp_valid(rsp_valid[2]),
    .sm2_rsp_data(rsp_data[2]),
    .sm2_bar_valid(bar_valid[2]),
    .sm2_bar_id(bar_id[2]),
    .sm2_bar_error(bar_error[2]),
    .l2x2_wr_valid(wr_valid[2]),
    .l2x2_wr_addr(wr_addr[2]),
    .l2x2_wr_data(wr_data[2]),
    .l2x2_wr_strb(wr_strb[2]),
    .l2x2_wr_tag(wr_tag[2]),
    .l2x2_credit(credit[2]),
    .l2x2_ack_valid(ack_valid[2]),
    .l2x2_ack_tag(ack_tag[2]),

    .sm3_cmd_valid(cmd_valid[3]),
    .sm3_cmd_ready(cmd_ready[3]),
    .sm3_cmd_first(cmd_first[3]),
    .sm3_cmd_last(cmd_last[3]),
    .sm3_cmd_data(cmd_data[3]),
    .sm3_req_valid(req_valid[3]),
    .sm3_req_ready(req_ready[3]),
    .sm3_req_addr(req_addr[3]),
    .sm3_rsp_valid(rsp_valid[3]),
    .sm3_rsp_data(rsp_data[3]),
    .sm3_bar_valid(bar_valid[3]),
    .sm3_bar_id(bar_id[3]),
    .sm3_bar_error(bar_error[3]),
    .l2x3_wr_valid(wr_valid[3]),
    .l2x3_wr_addr(wr_addr[3]),
    .l2x3_wr_data(wr_data[3]),
    .l2x3_wr_strb(wr_strb[3]),
    .l2x3_wr_tag(wr_tag[3]),
    .l2x3_credit(credit[3]),
    .l2x3_ack_valid(ack_valid[3]),
    .l2x3_ack_tag(ack_tag[3]),

    .sm4_cmd_valid(cmd_valid[4]),
    .sm4_cmd_ready(cmd_ready[4]),
    .sm4_cmd_first(cmd_first[4]),
    .sm4_cmd_last(cmd_last[4]),
    .sm4_cmd_data(cmd_data[4]),
    .sm4_req_valid(req_valid[4]),
    .sm4_req_ready(req_ready[4]),
    .sm4_req_addr(req_addr[4]),
    .sm4_rsp_valid(rsp_valid[4]),
    .sm4_rsp_data(rsp_data[4]),
    .sm4_bar_valid(bar_valid[4]),
    .sm4_bar_id(bar_id[4]),
    .sm4_bar_error(bar_error[4]),
    .l2x4_wr_valid(wr_valid[4]),
    .l2x4_wr_addr(wr_addr[4]),
    .l2x4_wr_data(wr_data[4]),
    .l2x4_wr_strb(wr_strb[4]),
    .l2x4_wr_tag(wr_tag[4]),
    .l2x4_credit(credit[4]),
    .l2x4_ack_valid(ack_valid[4]),
    .l2x4_ack_tag(ack_tag[4]),

    .sm5_cmd_valid(cmd_valid[5]),
    .sm5_cmd_ready(cmd_ready[5]),
    .sm5_cmd_first(cmd_first[5]),
    .sm5_cmd_last(cmd_last[5]),
    .sm5_cmd_data(cmd_data[5]),
    .sm5_req_valid(req_valid[5]),
    .sm5_req_ready(req_ready[5]),
    .sm5_req_addr(req_addr[5]),
    .sm5_rsp_valid(rsp_valid[5]),
    .sm5_rsp_data(rsp_data[5]),
    .sm5_bar_valid(bar_valid[5]),
    .sm5_bar_id(bar_id[5]),
    .sm5_bar_error(bar_error[5]),
    .l2x5_wr_valid(wr_valid[5]),
    .l2x5_wr_addr(wr_addr[5]),
    .l2x5_wr_data(wr_data[5]),
    .l2x5_wr_strb(wr_strb[5]),
    .l2x5_wr_tag(wr_tag[5]),
    .l2x5_credit(credit[5]),
    .l2x5_ack_valid(ack_valid[5]),
    .l2x5_ack_tag(ack_tag[5]),

    .sm6_cmd_valid(cmd_valid[6]),
    .sm6_cmd_ready(cmd_ready[6]),
    .sm6_cmd_first(cmd_first[6]),
    .sm6_cmd_last(cmd_last[6]),
    .sm6_cmd_data(cmd_data[6]),
    .sm6_req_valid(req_valid[6]),
    .sm6_req_ready(req_ready[6]),
    .sm6_req_addr(req_addr[6]),
    .sm6_rsp_valid(rsp_valid[6]),
    .sm6_rsp_data(rsp_data[6]),
    .sm6_bar_valid(bar_valid[6]),
    .sm6_bar_id(bar_id[6]),
    .sm6_bar_error(bar_error[6]),
    .l2x6_wr_valid(wr_valid[6]),
    .l2x6_wr_addr(wr_addr[6]),
    .l2x6_wr_data(wr_data[6]),
    .l2x6_wr_strb(wr_strb[6]),
    .l2x6_wr_tag(wr_tag[6]),
    .l2x6_credit(credit[6]),
    .l2x6_ack_valid(ack_valid[6]),
    .l2x6_ack_tag(ack_tag[6]),

    .sm7_cmd_valid(cmd_valid[7]),
    .sm7_cmd_ready(cmd_ready[7]),
    .sm7_cmd_first(cmd_first[7]),
    .sm7_cmd_last(cmd_last[7]),
    .sm7_cmd_data(cmd_data[7]),
    .sm7_req_valid(req_valid[7]),
    .sm7_req_ready(req_ready[7]),
    .sm7_req_addr(req_addr[7]),
    .sm7_rsp_valid(rsp_valid[7]),
    .sm7_rsp_data(rsp_data[7]),
    .sm7_bar_valid(bar_valid[7]),
    .sm7_bar_id(bar_id[7]),
    .sm7_bar_error(bar_error[7]),
    .l2x7_wr_valid(wr_valid[7]),
    .l2x7_wr_addr(wr_addr[7]),
    .l2x7_wr_data(wr_data[7]),
    .l2x7_wr_strb(wr_strb[7]),
    .l2x7_wr_tag(wr_tag[7]),
    .l2x7_credit(credit[7]),
    .l2x7_ack_valid(ack_valid[7]),
    .l2x7_ack_tag(ack_tag[7]),

    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  for (genvar i = 0; i < LANES; i++) begin : lane
    sm_agent #(.LANE(i)) u_sm (
        .core_clk  (core_clk),
        .core_rst_n(core_rst_n),
        .cmd_valid (cmd_valid[i]),
        .cmd_ready (cmd_ready[i]),
        .cmd_first (cmd_first[i]),
        .cmd_last  (cmd_last[i]),
        .cmd_data  (cmd_data[i]),
        .bar_valid (bar_valid[i]),
        .bar_id    (bar_id[i]),
        .bar_error (bar_error[i])
    );

    smem_agent #(.LANE(i)) u_smem (
        .core_clk  (core_clk),
        .core_rst_n(core_rst_n),
        .req_valid (req_valid[i]),
        .req_ready (req_ready[i]),
        .req_addr  (req_addr[i]),
        .rsp_valid (rsp_valid[i]),
        .rsp_data  (rsp_data[i])
    );

    l2_agent #(.LANE(i)) u_l2 (
        .core_clk  (core_clk),
        .core_rst_n(core_rst_n),
        .wr_valid  (wr_valid[i]),
        .wr_addr   (wr_addr[i]),
        .wr_data   (wr_data[i]),
        .wr_strb   (wr_strb[i]),
        .wr_tag    (wr_tag[i]),
        .credit    (credit[i]),
        .ack_valid (ack_valid[i]),
        .ack_tag   (ack_tag[i])
    );
  end

  ahb_master u_ahb (
      .fab_clk  (fab_clk),
      .fab_rst_n(fab_rst_n),
      .hsel     (ahb_hsel),
      .haddr    (ahb_haddr),
      .htrans   (ahb_htrans),
      .hwrite   (ahb_hwrite),
      .hsize    (ahb_hsize),
      .hwdata   (ahb_hwdata),
      .hreadyout(ahb_hreadyout),
      .hresp    (ahb_hresp),
      .hrdata   (ahb_hrdata)
  );

  // A lane of its own beside the engine. Inside the engine a lane's outputs
  // toward the spine meet the top's registers, which hide some of what the
  // lane does in reset, so its reset rules are checked on this one.
  logic         bare_cmd_valid = 0;
  logic         bare_cmd_ready;
  logic         bare_cmd_first = 0;
  logic         bare_cmd_last = 0;
  logic [127:0] bare_cmd_data = '0;
  logic         bare_req_valid;
  logic [17:0]  bare_req_addr;
  logic         bare_rsp_valid = 0;
  logic [255:0] bare_rsp_data = '0;
  logic         bare_bar_valid;
  logic [15:0]  bare_bar_id;
  logic         bare_bar_error;
  logic         bare_wr_valid;
  logic [48:0]  bare_wr_addr;
  logic [255:0] bare_wr_data;
  logic [31:0]  bare_wr_strb;
  logic [8:0]   bare_wr_tag;
  logic         bare_credit = 0;
  logic         bare_total_valid;
  logic [2:0]   bare_total_slot;
  logic [19:0]  bare_total_bytes;
  logic         bare_descriptor_error;
  logic         bare_framing_error;
  logic [1:0]   bare_scan_out;

  store_lane u_bare_lane (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (2'b00),
      .scan_out        (bare_scan_out),
      .sm_cmd_valid    (bare_cmd_valid),
      .sm_cmd_ready    (bare_cmd_ready),
      .sm_cmd_first    (bare_cmd_first),
      .sm_cmd_last     (bare_cmd_last),
      .sm_cmd_data     (bare_cmd_data),
      .sm_req_valid    (bare_req_valid),
      .sm_req_ready    (1'b1),
      .sm_req_addr     (bare_req_addr),
      .sm_rsp_valid    (bare_rsp_valid),
      .sm_rsp_data     (bare_rsp_data),
      .sm_bar_valid    (bare_bar_valid),
      .sm_bar_id       (bare_bar_id),
      .sm_bar_error    (bare_bar_error),
      .l2_wr_valid     (bare_wr_valid),
      .l2_wr_addr      (bare_wr_addr),
      .l2_wr_data      (bare_wr_data),
      .l2_wr_strb      (bare_wr_strb),
      .l2_wr_tag       (bare_wr_tag),
      .l2_credit       (bare_credit),
      .trk_total_valid (bare_total_valid),
      .trk_total_slot  (bare_total_slot),
      .trk_total_bytes (bare_total_bytes),
      .trk_cpl_valid   (1'b0),
      .trk_cpl_slot    (3'd0),
      .cfg_valid       (1'b1),
      .cfg_enable      (1'b1),
      .err_descriptor  (bare_descriptor_error),
      .err_framing     (bare_framing_error)
  );

  // Its SM, shared memory and L2 credits, which only a directed case uses
  beat_item bare_beats[$];
  longint   bare_responses_due[$];
  int       bare_credits;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      bare_beats.delete();
      bare_responses_due.delete();
      bare_credits = 0;
      bare_cmd_valid <= 0;
      bare_rsp_valid <= 0;
      bare_credit <= 0;
    end else begin
      // Beats back to back while the lane is ready
      if (bare_cmd_valid && bare_cmd_ready)
        void'(bare_beats.pop_front());
      bare_cmd_valid <= bare_beats.size() > 0;
      if (bare_beats.size() > 0) begin
        bare_cmd_first <= bare_beats[0].first;
        bare_cmd_last <= bare_beats[0].last;
        bare_cmd_data <= bare_beats[0].data;
      end

      // Every read answered three cycles after it is taken
      if (bare_req_valid)
        bare_responses_due.push_back(core_cycle + 3);
      if (bare_responses_due.size() > 0 && bare_responses_due[0] <= core_cycle + 1) begin
        void'(bare_responses_due.pop_front());
        bare_rsp_valid <= 1;
        bare_rsp_data <= {8{32'(core_cycle)}};
      end else begin
        bare_rsp_valid <= 0;
      end

      bare_credit <= bare_credits > 0;
      if (bare_credits > 0)
        bare_credits--;
    end
  end

  // Port rules that hold in every run
  function automatic void check_core_quiet(string when);
    for (int i = 0; i < LANES; i++)
      if (cmd_ready[i] || req_valid[i] || bar_valid[i] || wr_valid[i])
        fail($sformatf("lane %0d %s: cmd_ready %0d req_valid %0d bar_valid %0d wr_valid %0d",
                       i, when, cmd_ready[i], req_valid[i], bar_valid[i], wr_valid[i]));
    if (bare_cmd_ready || bare_req_valid || bare_bar_valid || bare_wr_valid || bare_total_valid ||
        bare_descriptor_error || bare_framing_error)
      fail($sformatf("bare lane %s: cmd_ready %0d req_valid %0d bar_valid %0d l2_wr_valid %0d trk_total_valid %0d err_descriptor %0d err_framing %0d",
                     when, bare_cmd_ready, bare_req_valid, bare_bar_valid, bare_wr_valid, bare_total_valid,
                     bare_descriptor_error, bare_framing_error));
  endfunction

  int fab_reset_core_edges;

  always @(posedge core_clk) begin
    if (core_judged && !core_rst_n)
      check_core_quiet("in core reset");
    if (!fab_rst_n && fab_judged)
      fab_reset_core_edges++;
    else
      fab_reset_core_edges = 0;
    if (core_judged && core_rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        if (fab_reset_core_edges > FAB_RESET_TO_CORE_CYCLES && cmd_ready[i])
          fail($sformatf("lane %0d raised cmd_ready during a fabric reset", i));
        if (lanes[i].enable_known && !lanes[i].enable_value && cmd_ready[i])
          fail($sformatf("lane %0d raised cmd_ready while disabled in LANE_ENABLE", i));
      end
    end
    if (core_judged && fab_judged && !core_reset_active && !fab_reset_active && !test_mode && scan_out != 0)
      fail($sformatf("scan_out %h in functional mode", scan_out));
  end

  always @(posedge fab_clk)
    if (fab_judged && !fab_rst_n && ahb_hreadyout)
      fail("ahb_hreadyout high during a fabric reset");

  // Resets are asserted between edges and released at a rising edge of their
  // own clock once the requested length has passed
  task automatic assert_resets(bit core, bit fab, int core_cycles, int fab_cycles);
    real start;
    start = $realtime;
    if (core) begin
      core_release_edge = longint'($ceil((start + core_cycles * core_period_ns - core_period_ns / 2.0) / core_period_ns));
      core_rst_n = 0;
      core_reset_active = 1;
      core_judged = 1;
      core_reset_asserted();
    end
    if (fab) begin
      fab_release_edge = longint'($ceil((start + fab_cycles * FAB_PERIOD_NS - FAB_PERIOD_NS / 2.0) / FAB_PERIOD_NS));
      fab_rst_n = 0;
      fab_reset_active = 1;
      fab_judged = 1;
      fab_reset_asserted();
    end
    #0.05;
    if (core && !first_core_reset)
      check_core_quiet("just after core_rst_n fell");
    if (fab && !first_fab_reset && ahb_hreadyout)
      fail("ahb_hreadyout still high just after fab_rst_n fell");
    if (core)
      first_core_reset = 0;
    if (fab)
      first_fab_reset = 0;
  endtask

  task automatic release_resets();
    fork
      begin
        if (core_reset_active) begin
          do
            @(posedge core_clk);
          while (core_cycle < core_release_edge);
          core_rst_n <= 1;
          core_reset_active = 0;
        end
      end
      begin
        if (fab_reset_active) begin
          do
            @(posedge fab_clk);
          while (fab_cycle < fab_release_edge);
          fab_rst_n <= 1;
          fab_reset_active = 0;
        end
      end
    join
  endtask

  task automatic to_core_phase();
    @(posedge core_clk);
    #(core_period_ns * 0.3);
  endtask

  task automatic to_fab_phase();
    @(posedge fab_clk);
    #(FAB_PERIOD_NS * 0.3);
  endtask

  task automatic reset_core();
    to_core_phase();
    assert_resets(1, 0, core_reset_cycles, 0);
    release_resets();
  endtask

  task automatic reset_fab();
    to_fab_phase();
    assert_resets(0, 1, 0, FAB_RESET_CYCLES);
    release_resets();
  endtask

  task automatic reset_both();
    to_core_phase();
    assert_resets(1, 1, core_reset_cycles, FAB_RESET_CYCLES);
    release_resets();
  endtask

  // Waiting
  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic finish_run();
    for (int i = 0; i < LANES; i++)
      note($sformatf("lane %0d: %0d beats taken, %0d reads, %0d completions (%0d with error)",
                     i, lanes[i].beats_taken, lanes[i].reads_total, lanes[i].completions, lanes[i].error_completions));
    report_uncontended_latency();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic wait_idle(string what, int timeout);
    int waited;
    bit idle;
    waited = 0;
    forever begin
      idle = 1;
      for (int i = 0; i < LANES; i++)
        if (!lane_idle(i))
          idle = 0;
      if (idle)
        break;
      if (waited >= timeout) begin
        fail($sformatf("%s: traffic still pending after %0d cycles", what, timeout));
        for (int i = 0; i < LANES; i++)
          if (!lane_idle(i))
            $display("  %s", lane_summary(i));
        finish_run();
      end
      @(posedge core_clk);
      waited++;
    end
    // Nothing may follow once every operation is done
    repeat (20) @(posedge core_clk);
  endtask

  task automatic wait_writes(int lane, longint count, int timeout);
    int waited;
    waited = 0;
    while (lanes[lane].writes_since_reset < count) begin
      if (waited >= timeout) begin
        fail($sformatf("lane %0d reached only %0d of %0d writes", lane, lanes[lane].writes_since_reset, count));
        finish_run();
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Registers
  bit [31:0] parameters_value;
  bit        parameters_known;

  task automatic ahb_access(bit write, bit [7:0] addr, bit [31:0] wdata, bit [2:0] size, bit [1:0] trans,
                            output ahb_transfer transfer);
    transfer = new;
    transfer.write = write;
    transfer.addr = addr;
    transfer.wdata = wdata;
    transfer.size = size;
    transfer.trans = trans;
    u_ahb.run(transfer);
  endtask

  // A lane whose enable changes may see the change at any time after the write starts
  function automatic void register_writing(bit [7:0] addr, bit [31:0] data);
    if (addr == 8'h00)
      for (int i = 0; i < LANES; i++)
        if (data[i] != lane_enable_register[i])
          lanes[i].enable_known = 0;
  endfunction

  function automatic void register_written(bit [7:0] addr, bit [31:0] data);
    register_writing(addr, data);
    if (addr == 8'h00) begin
      lane_enable_register = data[7:0];
    end else if (addr == 8'h04) begin
      error_status.clear(data[15:0]);
    end
  endfunction

  function automatic void register_read(ahb_transfer transfer);
    bit [31:0] data;
    data = transfer.rdata;
    case (transfer.addr)
      8'h00:
        if (data != {24'd0, lane_enable_register})
          fail($sformatf("LANE_ENABLE reads %h, expected %h", data, lane_enable_register));
      8'h04:
        error_status.check(data, transfer.address_edge, transfer.data_edge);
      8'h08:
        if (data[31:2] != 0)
          fail($sformatf("CONFIG_STATUS reserved bits read %h", data));
      8'h0c: begin
        if (data[31:12] != 0 || data[7:4] != 0 || data[11:8] != 4'd8 || data[3:0] < 2 || data[3:0] > 6)
          fail($sformatf("PARAMETERS reads %h", data));
        if (parameters_known && data != parameters_value)
          fail($sformatf("PARAMETERS changed from %h to %h", parameters_value, data));
        parameters_value = data;
        parameters_known = 1;
      end
      default: ;
    endcase
  endfunction

  task automatic write_register(bit [7:0] addr, bit [31:0] data, output ahb_transfer transfer);
    register_writing(addr, data);
    ahb_access(1, addr, data, 3'd2, 2'd2, transfer);
    if (transfer.aborted)
      fail($sformatf("AHB write to %h was cut off by a fabric reset", addr));
    else if (transfer.error)
      fail($sformatf("AHB write to %h got an ERROR response", addr));
    else
      register_written(addr, data);
  endtask

  task automatic write(bit [7:0] addr, bit [31:0] data);
    ahb_transfer transfer;
    write_register(addr, data, transfer);
  endtask

  task automatic read(bit [7:0] addr, output bit [31:0] data);
    ahb_transfer transfer;
    ahb_access(0, addr, 32'd0, 3'd2, 2'd2, transfer);
    if (transfer.aborted)
      fail($sformatf("AHB read of %h was cut off by a fabric reset", addr));
    else if (transfer.error)
      fail($sformatf("AHB read of %h got an ERROR response", addr));
    else
      register_read(transfer);
    data = transfer.rdata;
  endtask

  task automatic check_error_status();
    bit [31:0] data;
    read(8'h04, data);
  endtask

  // The configuration has landed once no transfer is pending and the core is out of reset
  task automatic settle_configuration();
    bit [31:0] status;
    int polls;
    repeat (12) @(posedge fab_clk);
    polls = 0;
    do begin
      read(8'h08, status);
      polls++;
    end while (status[1:0] != 0 && polls < 200);
    if (status[1:0] != 0)
      fail($sformatf("CONFIG_STATUS stays %h", status));
    for (int i = 0; i < LANES; i++) begin
      lanes[i].enable_known = 1;
      lanes[i].enable_value = lane_enable_register[i];
    end
  endtask

  task automatic start_up(string order);
    bit [31:0] data;
    #3.3;
    case (order)
      "fab_first": begin
        reset_fab();
        reset_core();
      end
      "core_first": begin
        reset_core();
        reset_fab();
      end
      default:
        reset_both();
    endcase
    settle_configuration();
    read(8'h0c, data);
    tracked_ops = int'(data[3:0]);
    note($sformatf("PARAMETERS %h: TRACKED_OPS %0d", data, tracked_ops));
  endtask

  // Knobs
  function automatic void set_traffic(int latency, int depth, int ack_min, int ack_max);
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.smem_latency = latency;
      lanes[i].knobs.credit_depth = depth;
      lanes[i].knobs.ack_min = ack_min;
      lanes[i].knobs.ack_max = ack_max;
    end
  endfunction

  function automatic void clear_statistics();
    for (int i = 0; i < LANES; i++)
      lanes[i].clear_statistics();
  endfunction

  // A dense box of about the given number of sectors, in bounds except for a
  // partial last sector per row
  function automatic tile stream_tile(int lane, int sectors, int swizzle, fill_t pattern);
    tile t;
    int elem_log2;
    int per_sector;
    int row_sectors;
    int rows;
    int dims;
    int b1;
    int b2;
    int b3;
    int b4;
    elem_log2 = random_range(0, 4);
    per_sector = 32 >> elem_log2;
    row_sectors = random_range(1, 8);
    rows = (sectors + row_sectors - 1) / row_sectors;
    dims = random_range(2, 5);
    b2 = dims >= 3 ? random_range(2, 4) : 1;
    b3 = dims >= 4 ? random_range(2, 3) : 1;
    b4 = dims == 5 ? random_range(2, 3) : 1;
    b1 = (rows + b2 * b3 * b4 - 1) / (b2 * b3 * b4);
    if (b1 > 256)
      b1 = 256;
    t = inside_tile(lane, elem_log2, dims, row_sectors * per_sector, b1, b2, b3, b4, swizzle, pattern);
    if (random_range(0, 1) == 1 && per_sector > 1)
      t.size[0] = t.origin[0] + 32'(row_sectors * per_sector - random_range(1, per_sector - 1));
    return t;
  endfunction

  function automatic int tile_sectors(tile t);
    int sectors;
    sectors = (t.box[0] << t.elem_log2) / 32;
    for (int k = 1; k < 5; k++)
      if (k < t.dims)
        sectors *= t.box[k];
    return sectors;
  endfunction

  // A box of exactly the given number of full sectors, every byte in bounds
  function automatic tile dense_tile(int lane, int sectors, int swizzle);
    int elem_log2;
    int row_sectors;
    int widths[$];
    elem_log2 = random_range(0, 4);
    for (int width = 1; width <= 8; width *= 2)
      if (sectors % width == 0 && sectors / width <= 256)
        widths.push_back(width);
    row_sectors = widths[random_range(0, widths.size() - 1)];
    return inside_tile(lane, elem_log2, 2, row_sectors * (32 >> elem_log2), sectors / row_sectors, 1, 1, 1, swizzle,
                       FILL_RANDOM);
  endfunction

  function automatic tile small_tile(int lane, int sectors);
    tile t;
    t = inside_tile(lane, random_range(0, 4), 1, 1, 1, 1, 1, 1, random_range(0, 3), FILL_RANDOM);
    t.box[0] = sectors * t.elements_per_sector();
    t.size[0] = t.origin[0] + 32'(t.box[0]);
    place_tile(lane, t, 128, 0, FILL_RANDOM);
    return t;
  endfunction

  function automatic tile zero_byte_tile(int lane);
    tile t;
    t = small_tile(lane, 1);
    t.size[0] = 0;
    return t;
  endfunction

  // A beat that no open command can take
  function automatic void send_stray(int lane, bit last, int delay);
    send_beat(lane, 0, last, {$urandom, $urandom, $urandom, $urandom}, delay);
  endfunction

  function automatic void report_rates(string what);
    for (int i = 0; i < LANES; i++) begin
      string latency;
      latency = lanes[i].latency_samples == 0 ? "" :
                $sformatf(", latency %0d to %0d", lanes[i].latency_min, lanes[i].latency_max);
      note($sformatf("%s lane %0d: %0d writes in %0d cycles (%.4f per cycle)%s, %0d reads outstanding at most",
                     what, i, lanes[i].writes_total, lanes[i].last_write_edge - lanes[i].first_write_edge + 1,
                     lanes[i].write_rate(), latency, lanes[i].max_outstanding_reads));
    end
  endfunction

  // Sustained throughput on every lane, every swizzle mode, staging wrapped twice
  task automatic test_workload();
    int planned [LANES];
    real total;
    real rate;
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.smem_latency = 3 + i % 4;
      lanes[i].knobs.drain_max = 4;
      lanes[i].knobs.ack_min = 2;
      lanes[i].knobs.ack_max = 40;
    end
    start_up("together");
    clear_statistics();
    for (int i = 0; i < LANES; i++) begin
      int command;
      planned[i] = 0;
      command = 0;
      while (planned[i] < 1300) begin
        tile t;
        t = stream_tile(i, random_range(48, 160), (command + i) % 4, FILL_RANDOM);
        planned[i] += tile_sectors(t);
        send_tile(i, t, 0, 0);
        command++;
      end
    end
    wait_idle("workload", 40000);

    report_rates("workload");
    total = 0.0;
    for (int i = 0; i < LANES; i++) begin
      total += lanes[i].write_rate();
      if (lanes[i].writes_total <= 1024)
        fail($sformatf("lane %0d wrote only %0d sectors, too few to wrap the staging buffer twice", i, lanes[i].writes_total));
    end
    rate = total / LANES;
    $display("FIGURE sectors_per_lane_cycle %.4f", rate);
    if (rate < 0.99)
      fail($sformatf("sustained rate %.4f sectors per lane and cycle, below 0.99", rate));
  endtask

  // Streams that pause in several ways. Each phase after the first starts
  // with a core reset, so that its credit depth is granted.
  localparam int STREAM_PHASES = 4;

  function automatic string stream_phase(int phase);
    int latencies [LANES] = '{1, 2, 3, 5, 8, 13, 21, 28};
    for (int i = 0; i < LANES; i++) begin
      lane_knobs k;
      k = lanes[i].knobs;
      case (phase)
        0: begin
          // Streams at the same latencies as the single sectors
          k.smem_latency = latencies[i];
          send_tile(i, stream_tile(i, 64, i % 4, FILL_RANDOM), 0, 0);
        end
        1: begin
          // Requests refused in 40% of cycles, 64 credits each returned in
          // the cycle after its write
          k.smem_latency = 3 + i;
          k.req_ready_percent = 60;
          k.credit_depth = 64;
          for (int n = 0; n < 4; n++)
            send_tile(i, dense_tile(i, random_range(200, 256), (i + n) % 4), 0, 0);
        end
        2: begin
          // An idle cycle between command beats, into a 14-cycle shared memory
          k.smem_latency = 14;
          k.req_ready_percent = 100;
          k.beat_idle_percent = 30;
          for (int n = 0; n < 16; n++)
            send_tile(i, dense_tile(i, random_range(1, 40), (i + n) % 4), 0, 0);
        end
        default: begin
          // Latency, refusals and stalls, beat gaps, credits and clipping at random
          k.smem_latency = random_range(1, 28);
          k.req_ready_percent = random_range(50, 100);
          k.req_stall_percent = random_range(0, 2);
          k.beat_idle_percent = random_range(0, 50);
          k.credit_depth = random_range(12, 64);
          k.drain_max = random_range(1, 4);
          k.ack_max = random_range(1, 40);
          for (int n = 0; n < 6; n++)
            send_tile(i, stream_tile(i, random_range(8, 160), random_range(0, 3), FILL_RANDOM), random_range(0, 20), 1);
        end
      endcase
    end
    case (phase)
      0: return "streaming";
      1: return "requests refused at random";
      2: return "commands with idle cycles";
      default: return "random traffic";
    endcase
  endfunction

  // Uncontended latency from a response at the port to its write at the port
  task automatic test_latency();
    int latencies [LANES] = '{1, 2, 3, 5, 8, 13, 21, 28};
    int worst;
    int best;
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.smem_latency = latencies[i];
      lanes[i].knobs.ack_min = 1;
      lanes[i].knobs.ack_max = 4;
    end
    start_up("together");
    clear_statistics();
    for (int i = 0; i < LANES; i++)
      lanes[i].measure_latency = 1;

    // One sector at a time, so that nothing contends
    for (int round = 0; round < 16; round++) begin
      for (int i = 0; i < LANES; i++) begin
        tile t;
        t = tensor_tile(i, random_range(0, 4), 1, 1, 1, 1, 1, 1, round % 4);
        t.box[0] = t.elements_per_sector();
        t.size[0] = t.origin[0] + 32'(t.box[0]);
        place_tile(i, t, 128, 32 * random_range(0, 3), FILL_RANDOM);
        send_tile(i, t, 0, 0);
      end
      wait_idle("latency", 3000);
    end
    worst = 0;
    best = 1000000;
    for (int i = 0; i < LANES; i++) begin
      if (lanes[i].latency_max > worst)
        worst = lanes[i].latency_max;
      if (lanes[i].latency_min < best)
        best = lanes[i].latency_min;
      lanes[i].measure_latency = 0;
    end
    report_rates("isolated sectors");
    if (worst != LATENCY_CYCLES || best != LATENCY_CYCLES)
      fail($sformatf("uncontended latency %0d to %0d cycles, expected %0d", best, worst, LATENCY_CYCLES));

    for (int phase = 0; phase < STREAM_PHASES; phase++) begin
      string what;
      if (phase > 0)
        reset_core();
      clear_statistics();
      what = stream_phase(phase);
      wait_idle(what, 12000);
      report_rates(what);
    end
    for (int i = 0; i < LANES; i++)
      if (lanes[i].uncontended_writes == 0)
        fail($sformatf("lane %0d had no uncontended write to judge", i));
    $display("FIGURE latency_cycles %0d", worst_uncontended_latency());
  endtask

  function automatic tile long_tile(int lane, int rows);
    return inside_tile(lane, 0, 2, 256, rows, 1, 1, 1, lane % 4, FILL_RANDOM);
  endfunction

  // Credits from the earliest pulse, starvation, 255 credits and R1
  task automatic test_credit();
    int depths [LANES] = '{1, 1, 2, 2, 3, 3, 255, 255};
    int stall_latencies [LANES] = '{1, 3, 5, 9, 2, 4, 8, 14};
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.credit_depth = 12;
      lanes[i].knobs.drain_min = 4;
      lanes[i].knobs.drain_max = 4;
      lanes[i].knobs.ack_max = 20;
    end
    start_up("together");

    // Twelve credits, each returned 4 cycles after its write, just cover the loop
    clear_statistics();
    for (int i = 0; i < LANES; i++)
      send_tile(i, long_tile(i, 50), 0, 0);
    wait_idle("twelve credits", 4000);
    report_rates("twelve credits");
    for (int i = 0; i < LANES; i++)
      if (lanes[i].write_rate() < 0.99)
        fail($sformatf("lane %0d runs at %.4f writes per cycle on twelve credits", i, lanes[i].write_rate()));

    // The same after a core reset in mid-traffic with stale pulses in reset
    for (int i = 0; i < LANES; i++)
      send_tile(i, long_tile(i, 50), 0, 0);
    for (int i = 0; i < LANES; i++)
      wait_writes(i, 500, 3000);
    for (int i = 0; i < LANES; i++)
      lanes[i].knobs.stale_in_reset = 1;
    reset_core();
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.stale_in_reset = 0;
      lanes[i].knobs.drain_min = 1;
    end
    clear_statistics();
    for (int i = 0; i < LANES; i++)
      send_tile(i, long_tile(i, 50), 0, 0);
    wait_idle("twelve credits after a core reset", 4000);
    report_rates("twelve credits after reset");
    for (int i = 0; i < LANES; i++)
      if (lanes[i].write_rate() < 0.99)
        fail($sformatf("lane %0d runs at %.4f writes per cycle on twelve credits after a core reset", i, lanes[i].write_rate()));

    // Starved lanes, and lanes that may use 255 credits before any returns
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.credit_depth = depths[i];
      lanes[i].knobs.drain_min = 10;
      lanes[i].knobs.drain_max = 40;
      lanes[i].knobs.drain_hold = depths[i] == 255;
    end
    reset_core();
    for (int i = 0; i < 6; i++)
      send_tile(i, inside_tile(i, 2, 2, 16, 30, 1, 1, 1, i % 4, FILL_RANDOM), 0, 0);
    for (int i = 6; i < LANES; i++)
      send_tile(i, long_tile(i, 38), 0, 0);
    wait_cycles(900);
    for (int i = 6; i < LANES; i++) begin
      if (lanes[i].writes_since_reset != 255)
        fail($sformatf("lane %0d issued %0d writes on 255 credits", i, lanes[i].writes_since_reset));
      lanes[i].knobs.drain_hold = 0;
    end
    wait_idle("credit starvation", 20000);

    // The whole grant of 255 credits banked before a command arrives, then used up
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.credit_depth = 255;
      lanes[i].knobs.drain_min = 1;
      lanes[i].knobs.drain_max = 4;
      lanes[i].knobs.drain_hold = 1;
    end
    reset_core();
    wait_cycles(300);
    for (int i = 0; i < LANES; i++)
      send_tile(i, long_tile(i, 36), 0, 0);
    wait_cycles(500);
    for (int i = 0; i < LANES; i++) begin
      if (lanes[i].writes_since_reset != 255)
        fail($sformatf("lane %0d issued %0d writes on 255 banked credits", i, lanes[i].writes_since_reset));
      lanes[i].knobs.drain_hold = 0;
    end
    wait_idle("255 banked credits", 4000);

    // R1: writes outstanding at a core reset, stale pulses in it, then four credits
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.credit_depth = 16;
      lanes[i].knobs.drain_min = 1;
      lanes[i].knobs.drain_max = 1;
      lanes[i].knobs.drain_hold = 1;
    end
    reset_core();
    for (int i = 0; i < LANES; i++)
      send_tile(i, long_tile(i, 13), 0, 0);
    for (int i = 0; i < LANES; i++)
      wait_writes(i, 16, 3000);
    wait_cycles(50);
    for (int i = 0; i < LANES; i++) begin
      if (lanes[i].writes_since_reset != 16)
        fail($sformatf("lane %0d issued %0d writes on 16 credits", i, lanes[i].writes_since_reset));
      lanes[i].knobs.stale_in_reset = 1;
      lanes[i].knobs.credit_depth = 4;
    end
    reset_core();
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.stale_in_reset = 0;
      send_tile(i, long_tile(i, 5), 0, 0);
    end
    wait_cycles(300);
    for (int i = 0; i < LANES; i++) begin
      if (lanes[i].writes_since_reset != 4)
        fail($sformatf("lane %0d issued %0d writes on a grant of 4 after a core reset", i, lanes[i].writes_since_reset));
      lanes[i].knobs.drain_hold = 0;
    end
    wait_idle("four credits after a core reset", 4000);

    // Credits withheld until every staging slot holds data, then twelve
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.smem_latency = stall_latencies[i];
      lanes[i].knobs.credit_depth = 12;
      lanes[i].knobs.drain_min = 1;
      lanes[i].knobs.drain_max = 4;
      lanes[i].knobs.credit_withheld = 1;
    end
    reset_core();
    for (int i = 0; i < LANES; i++)
      for (int n = 0; n < 3; n++)
        send_tile(i, dense_tile(i, 8 * random_range(75, 125), (i + n) % 4), 0, 0);
    check_rate_after_stall();
    wait_idle("after a full credit stall", 8000);
  endtask

  // Once credits resume, the first 128 writes let the credit loop settle
  // (the grant arrives one pulse per cycle and a returned credit is usable
  // 8 cycles after it was taken). The rate is then judged over 1,024 writes,
  // every staging slot twice, against the sustained-rate bar of 0.99.
  localparam int STAGING_SLOTS = 512;
  localparam int SETTLE_WRITES = 128;
  localparam int WINDOW_WRITES = 1024;

  task automatic check_rate_after_stall();
    bit     released [LANES];
    bit     measured [LANES];
    longint start_count [LANES];
    longint start_edge [LANES];
    int     waited;
    bit     done;
    for (int i = 0; i < LANES; i++) begin
      released[i] = 0;
      measured[i] = 0;
      start_count[i] = -1;
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      done = 1;
      for (int i = 0; i < LANES; i++) begin
        lane_record l;
        l = lanes[i];
        if (!released[i]) begin
          if (l.responses_since_reset >= STAGING_SLOTS) begin
            l.knobs.credit_withheld = 0;
            released[i] = 1;
          end
        end else if (start_count[i] < 0) begin
          if (l.writes_since_reset >= SETTLE_WRITES) begin
            start_count[i] = l.writes_since_reset;
            start_edge[i] = l.last_write_edge;
          end
        end else if (!measured[i] && l.writes_since_reset >= start_count[i] + WINDOW_WRITES) begin
          real rate;
          rate = real'(l.writes_since_reset - start_count[i]) / real'(l.last_write_edge - start_edge[i]);
          note($sformatf("lane %0d after a full credit stall (shared-memory latency %0d): %0d writes in %0d cycles (%.4f per cycle)",
                         i, l.knobs.smem_latency, l.writes_since_reset - start_count[i], l.last_write_edge - start_edge[i], rate));
          if (rate < 0.99)
            fail($sformatf("lane %0d runs at %.4f writes per cycle after a full credit stall with twelve credits",
                           i, rate));
          measured[i] = 1;
        end
        if (!measured[i])
          done = 0;
      end
      if (++waited > 8000) begin
        for (int i = 0; i < LANES; i++)
          if (!measured[i])
            fail($sformatf("lane %0d after a full credit stall: %0d responses and %0d writes", i,
                           lanes[i].responses_since_reset, lanes[i].writes_since_reset));
        finish_run();
      end
    end while (!done);
  endtask

  // Waits until the given number of beats has been taken, then returns between edges
  task automatic wait_beats(int lane, longint count);
    do begin
      @(posedge core_clk);
      #(core_period_ns * 0.3);
    end while (lanes[lane].beats_taken < count);
  endtask

  // Core reset alone: in mid-traffic, between command beats, back to back (R2, R3)
  task automatic test_core_reset();
    bit [31:0] status;
    start_up("core_first");

    // Mid-traffic, with stale responses, credits and acks presented in reset
    set_traffic(29, 16, 40, 90);
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.drain_max = 4;
      send_tile(i, long_tile(i, 40), 0, 0);
    end
    for (int i = 0; i < LANES; i++)
      wait_writes(i, 60, 3000);
    for (int i = 0; i < LANES; i++) begin
      int unacked;
      unacked = 0;
      foreach (lanes[i].live[k])
        unacked += lanes[i].live[k].writes_seen - lanes[i].live[k].acks_seen;
      note($sformatf("lane %0d at the core reset: %0d reads outstanding, %0d writes unacked", i, lanes[i].outstanding_reads, unacked));
      lanes[i].knobs.stale_in_reset = 1;
    end
    to_core_phase();
    assert_resets(1, 0, core_reset_cycles, 0);
    // Queued in reset, so that the first beats are offered in the first cycle after it
    for (int i = 0; i < LANES; i++) begin
      send_tile(i, small_tile(i, 3), 0, 0);
      send_tile(i, stream_tile(i, 200, i % 4, FILL_RANDOM), 0, 0);
    end
    fork
      release_resets();
      begin
        repeat (6) @(posedge fab_clk);
        read(8'h08, status);
        if (!status[1])
          fail($sformatf("CONFIG_STATUS %h during a core reset", status));
      end
    join
    set_traffic(4, 16, 1, 16);
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.stale_in_reset = 0;
      lanes[i].knobs.drain_max = 1;
    end
    wait_idle("after a mid-traffic core reset", 8000);

    // A core reset after k beats of a command; the SM is not reset here and sends on
    for (int k = 0; k <= 6; k++) begin
      longint base;
      for (int i = 0; i < LANES; i++)
        lanes[i].knobs.sm_keeps_beats = 1;
      if (k == 0) begin
        to_core_phase();
        assert_resets(1, 0, core_reset_cycles, 0);
        for (int i = 0; i < LANES; i++) begin
          send_tile(i, small_tile(i, 2), 0, 0);
          send_tile(i, small_tile(i, 2), 0, 0);
        end
      end else begin
        base = lanes[0].beats_taken;
        for (int i = 0; i < LANES; i++) begin
          send_tile(i, small_tile(i, 2), 0, 0);
          send_tile(i, small_tile(i, 2), 0, 0);
        end
        wait_beats(0, base + k);
        assert_resets(1, 0, core_reset_cycles, 0);
      end
      release_resets();
      wait_idle($sformatf("core reset after %0d beats", k), 4000);
      for (int i = 0; i < LANES; i++)
        lanes[i].knobs.sm_keeps_beats = 0;
    end

    // Responses with no read outstanding are ignored
    for (int i = 0; i < LANES; i++)
      lanes[i].spurious_responses = 2;
    wait_cycles(20);
    for (int i = 0; i < LANES; i++)
      send_tile(i, small_tile(i, 3), 0, 0);
    wait_idle("after spurious responses", 3000);

    // Minimum-length resets back to back, the second during the credit grant
    reset_core();
    wait_cycles(10);
    reset_core();
    for (int i = 0; i < LANES; i++)
      send_tile(i, small_tile(i, 4), 0, 0);
    wait_idle("after back-to-back core resets", 3000);
    reset_both();
    for (int i = 0; i < LANES; i++)
      send_tile(i, small_tile(i, 4), 0, 0);
    wait_idle("after both resets", 3000);

    // Resets that strike while a handshake or valid output is high
    reset_while_high("cmd_ready", -1);

    // Requests held on the port with more waiting behind them; none may be
    // offered again after the reset
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.req_hold = 1;
      send_tile(i, small_tile(i, 4), 0, 0);
    end
    for (int i = 0; i < LANES; i++)
      wait_reads_expected(i, 4, 1000);
    wait_cycles(20);
    reset_while_high("req_valid", -1);
    for (int i = 0; i < LANES; i++)
      lanes[i].knobs.req_hold = 0;
    wait_cycles(60);
    for (int i = 0; i < LANES; i++)
      send_tile(i, small_tile(i, 3), 0, 0);
    wait_idle("after a reset with requests held", 3000);

    for (int i = 0; i < LANES; i++)
      send_tile(i, stream_tile(i, 200, i % 4, FILL_RANDOM), 0, 0);
    for (int i = 0; i < LANES; i++)
      wait_writes(i, 20, 3000);
    reset_while_high("wr_valid", -1);
    wait_idle("after a reset with writes issuing", 3000);

    // The lane's own write valid, which the retiming register hides
    reset_while_bare_write();

    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < LANES; i++)
        for (int n = 0; n < 3; n++)
          send_tile(i, small_tile(i, 1), random_range(0, 8), 0);
      reset_while_high("bar_valid", lane);
      wait_idle($sformatf("after a reset with a completion on lane %0d", lane), 3000);
    end

    // Test mode, in which the reset ports drive the logic without synchronisers
    test_mode = 1;
    reset_both();
    settle_configuration();
    for (int i = 0; i < LANES; i++)
      send_tile(i, stream_tile(i, 40, i % 4, FILL_RANDOM), 0, 0);
    wait_idle("in test mode", 3000);
    test_mode = 0;
    reset_both();
    settle_configuration();
    check_error_status();
  endtask

  function automatic bit output_high(string what, int lane);
    case (what)
      "cmd_ready": return cmd_ready[lane];
      "req_valid": return req_valid[lane];
      "wr_valid": return wr_valid[lane];
      default: return bar_valid[lane];
    endcase
  endfunction

  // A core reset asserted between edges once the output is high on the lane,
  // or on every lane for -1
  task automatic reset_while_high(string what, int lane);
    int waited;
    bit high;
    waited = 0;
    forever begin
      @(posedge core_clk);
      #(core_period_ns * 0.3);
      high = 1;
      for (int i = 0; i < LANES; i++)
        if ((lane < 0 || lane == i) && !output_high(what, i))
          high = 0;
      if (high)
        break;
      if (++waited > 3000) begin
        fail($sformatf("%s never high on %s", what, lane < 0 ? "every lane at once" : $sformatf("lane %0d", lane)));
        finish_run();
      end
    end
    assert_resets(1, 0, core_reset_cycles, 0);
    release_resets();
  endtask

  // A one-sector command into the bare lane, and a core reset between edges
  // once its l2_wr_valid is high
  task automatic reset_while_bare_write();
    tile t;
    int waited;
    t = new;
    t.global_base = {$urandom, $urandom} & 49'h1_ffff_ffff_ffe0;
    t.barrier_id = 16'hbeef;
    t.box[0] = 32;
    t.size[0] = 32;
    for (int k = 0; k < 6; k++) begin
      beat_item item;
      item = new;
      item.first = k == 0;
      item.last = k == 5;
      item.data = t.beat(k);
      bare_beats.push_back(item);
    end
    bare_credits = 1;

    waited = 0;
    do begin
      @(posedge core_clk);
      #(core_period_ns * 0.3);
      if (++waited > 300) begin
        fail("bare lane issued no write");
        finish_run();
      end
    end while (!bare_wr_valid);
    if (bare_wr_addr != t.global_base || bare_wr_strb != 32'hffff_ffff || bare_wr_tag[5:0] != 6'd32)
      fail($sformatf("bare lane wrote %h with strobe %h and tag %h, expected %h, all bytes, count 32",
                     bare_wr_addr, bare_wr_strb, bare_wr_tag, t.global_base));
    assert_resets(1, 0, core_reset_cycles, 0);
    release_resets();
  endtask

  task automatic wait_reads_expected(int lane, int count, int timeout);
    int waited;
    waited = 0;
    while (lanes[lane].expected_reads.size() < count) begin
      if (++waited > timeout) begin
        fail($sformatf("lane %0d: command of %0d sectors not taken", lane, count));
        finish_run();
      end
      @(posedge core_clk);
    end
  endtask

  // A configuration write, then a reset k core cycles after the write ends
  task automatic configuration_sweep(int variant);
    for (int k = 0; k <= SWEEP_CYCLES; k++) begin
      bit [7:0] value;
      bit [31:0] data;
      int on_lane;
      int off_lane;
      longint base;
      on_lane = random_range(0, LANES - 1);
      off_lane = (on_lane + random_range(1, LANES - 1)) % LANES;
      value = 8'($urandom);
      value[on_lane] = 1;
      value[off_lane] = 0;
      write(8'h00, {24'd0, value});
      repeat (k + 1) @(posedge core_clk);
      #(core_period_ns * 0.3);
      assert_resets(variant != 1, variant != 0, core_reset_cycles, FAB_RESET_CYCLES);
      release_resets();
      settle_configuration();
      read(8'h00, data);
      base = lanes[off_lane].beats_taken;
      send_tile(on_lane, small_tile(on_lane, 2), 0, 0);
      send_tile(off_lane, small_tile(off_lane, 2), 0, 0);
      if (variant == 0) begin
        wait_cycles(40);
        if (lanes[off_lane].beats_taken != base)
          fail($sformatf("lane %0d took a command although LANE_ENABLE %h disables it", off_lane, value));
        write(8'h00, 32'hff);
        settle_configuration();
      end
      wait_idle($sformatf("configuration sweep %0d step %0d", variant, k), 3000);
    end
  endtask

  // An error event, then a reset k core cycles after it; a cleared error never returns
  task automatic error_sweep(int variant);
    for (int k = 0; k <= SWEEP_CYCLES; k++) begin
      int old_lane;
      int new_lane;
      longint base;
      old_lane = random_range(0, LANES - 1);
      new_lane = (old_lane + random_range(1, LANES - 1)) % LANES;
      send_stray(old_lane, 0, 0);
      wait_cycles(error_window_cycles + 4);
      check_error_status();
      write(8'h04, 32'd1 << (8 + old_lane));
      base = lanes[new_lane].beats_taken;
      send_stray(new_lane, 0, 0);
      wait_beats(new_lane, base + 1);
      repeat (k) @(posedge core_clk);
      #(core_period_ns * 0.3);
      assert_resets(variant != 1, variant != 0, core_reset_cycles, FAB_RESET_CYCLES);
      release_resets();
      settle_configuration();
      check_error_status();
      wait_cycles(2 * error_window_cycles);
      check_error_status();
      write(8'h04, 32'hffff);
      check_error_status();
    end
  endtask

  // Fabric reset alone in mid-traffic, and resets in every cycle of a transfer (R4)
  task automatic test_fab_reset();
    ahb_transfer early;
    start_up("fab_first");

    // Errors reported, one of them cleared, before the fabric reset
    send_stray(0, 0, 0);
    send_stray(1, 0, 0);
    wait_cycles(error_window_cycles + 10);
    check_error_status();
    write(8'h04, 32'h100);
    check_error_status();

    // Lane 7 disabled, the others streaming
    write(8'h00, 32'h7f);
    settle_configuration();
    for (int i = 0; i < LANES - 1; i++)
      send_tile(i, stream_tile(i, 250, i % 4, FILL_RANDOM), 0, 0);
    send_tile(7, small_tile(7, 4), 0, 0);
    for (int i = 0; i < LANES - 1; i++)
      wait_writes(i, 40, 3000);

    // An AHB read waits through the reset and is offered in the first cycle after it
    to_fab_phase();
    assert_resets(0, 1, 0, FAB_RESET_CYCLES);
    early = new;
    early.addr = 8'h00;
    fork
      u_ahb.run(early);
    join_none
    release_resets();
    while (!early.done)
      @(posedge fab_clk);
    if (early.aborted || early.error)
      fail("LANE_ENABLE read after a fabric reset failed");
    else
      register_read(early);
    settle_configuration();
    check_error_status();
    wait_idle("after a mid-traffic fabric reset", 8000);
    wait_cycles(100);
    check_error_status();

    for (int variant = 0; variant < 3; variant++) begin
      configuration_sweep(variant);
      error_sweep(variant);
    end
  endtask

  // One framing case, followed by a good command
  function automatic void framing_case(int lane, int kind, int round);
    tile t;
    int k;
    t = small_tile(lane, 2);
    k = (round / 10 * 3 + lane) % 5;
    case (kind)
      0: send_tile(lane, t, 0, 0);
      1:
        for (int b = 0; b < 3; b++)
          send_stray(lane, 0, 0);
      2:
        for (int b = 0; b <= k; b++)
          send_beat(lane, b == 0, b == k, t.beat(b), 0);
      3:
        for (int b = 0; b < 6; b++)
          send_beat(lane, b == 0, b == k, t.beat(b), 0);
      4: begin
        for (int b = 0; b < 6; b++)
          send_beat(lane, b == 0, 0, t.beat(b), 0);
        send_stray(lane, 1, 0);
      end
      5: begin
        for (int b = 0; b <= k; b++)
          send_beat(lane, b == 0, 0, t.beat(b), 0);
        send_tile(lane, small_tile(lane, 2), 0, 0);
      end
      6: begin
        for (int b = 0; b <= k; b++)
          send_beat(lane, b == 0, 0, t.beat(b), 0);
        send_beat(lane, 1, 1, small_tile(lane, 1).beat(0), 0);
      end
      7: send_stray(lane, 1, 0);
      8: send_tile(lane, t, 0, 6);
      10, 11: begin
        // A one-beat command in place of beat 5; only framing errors may follow
        t = inside_tile(lane, 2, 5, 8, 2, 2, 2, 2, 1, FILL_RANDOM);
        if (kind == 11)
          t.global_base[4] = 1;
        for (int b = 0; b < 5; b++)
          send_beat(lane, b == 0, 0, t.beat(b), 0);
        t = small_tile(lane, 1);
        t.global_base[36:32] = 5'(random_range(1, 31));
        send_beat(lane, 1, 1, t.beat(0), 0);
      end
      default: begin
        send_tile(lane, t, 0, 0);
        send_tile(lane, small_tile(lane, 3), 0, 0);
      end
    endcase
    send_tile(lane, small_tile(lane, 1), random_range(0, 3), 0);
  endfunction

  // One entry free. A one-beat command takes it and a conforming command
  // follows at once, whose header must wait for that completion. Then a
  // command takes the entry, a first with last cuts it and is discarded, and
  // again a conforming command follows at once.
  task automatic case_header_behind_last_entry();
    for (int round = 0; round < 2 * tracked_ops; round++) begin
      pin_slots(round / 2);
      for (int i = 0; i < LANES; i++) begin
        if (round % 2 == 1) begin
          tile t;
          t = small_tile(i, 2);
          for (int b = 0; b <= (round + i) % 5; b++)
            send_beat(i, b == 0, 0, t.beat(b), 0);
        end
        send_beat(i, 1, 1, small_tile(i, 1).beat(0), 0);
        send_tile(i, small_tile(i, 2), 0, 0);
      end
      wait_pinned($sformatf("header behind the last entry, round %0d", round), 2000);
      unpin_slots();
      wait_idle($sformatf("header behind the last entry, round %0d", round), 2000);
    end
  endtask

  // Framing: discards, early and late last, first while open (R3)
  task automatic test_framing();
    start_up("together");
    for (int i = 0; i < LANES; i++) begin
      for (int b = 0; b < 3; b++)
        send_stray(i, b == 1, 0);
      send_tile(i, small_tile(i, 2), 0, 0);
    end
    wait_idle("discard until first", 3000);
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < LANES; i++)
        framing_case(i, (round + i) % 12, round);
      wait_idle($sformatf("framing round %0d", round), 4000);
    end

    // Each case again with a single free table entry, in every slot
    for (int slot = 0; slot < tracked_ops; slot++) begin
      pin_slots(slot);
      for (int kind = 0; kind < 12; kind++)
        for (int i = 0; i < LANES; i++)
          framing_case(i, kind, 10 * (slot + kind));
      wait_pinned($sformatf("framing cases in slot %0d", slot), 8000);
      unpin_slots();
      wait_idle($sformatf("framing cases in slot %0d", slot), 2000);
    end
    case_header_behind_last_entry();
    check_error_status();
    write(8'h04, 32'hff00);
    check_error_status();
  endtask

  function automatic operation find_operation(int lane, int id);
    if (!lanes[lane].by_id.exists(id))
      return null;
    return lanes[lane].by_id[id];
  endfunction

  // Two operations of one lane done in the same cycle leave lowest slot first (R5)
  task automatic test_completion();
    int zero_latency [LANES];
    int ties_below;
    int ties_above;
    bit [15:0] calibration [LANES];
    start_up("together");
    set_traffic(4, 16, 1, 6);

    // Completion latency of an operation with no bytes, on an idle lane
    for (int i = 0; i < LANES; i++) begin
      tile t;
      t = zero_byte_tile(i);
      calibration[i] = t.barrier_id;
      send_tile(i, t, 0, 0);
    end
    wait_idle("zero-byte calibration", 2000);
    for (int i = 0; i < LANES; i++) begin
      operation op;
      op = find_operation(i, calibration[i]);
      zero_latency[i] = int'(op.completion_edge - op.close_edge);
    end
    note($sformatf("zero-byte operation completes %0d cycles after its last beat", zero_latency[0]));

    ties_below = 0;
    ties_above = 0;
    for (int round = 0; round < 14; round++) begin
      bit y_below;
      bit [15:0] filler [LANES][6];
      bit [15:0] zero_id [LANES];
      operation freed [LANES];
      operation other [LANES];
      int ack_latency [LANES];
      int waited;
      bit ready;
      y_below = round % 2 == 1;

      // Every entry holds an operation whose last ack is held back
      for (int i = 0; i < LANES; i++) begin
        lanes[i].knobs.hold_final_acks = 1;
        for (int n = 0; n < tracked_ops; n++) begin
          tile t;
          t = small_tile(i, 2);
          filler[i][n] = t.barrier_id;
          send_tile(i, t, 0, 0);
        end
      end
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        ready = 1;
        for (int i = 0; i < LANES; i++)
          for (int n = 0; n < tracked_ops; n++) begin
            operation op;
            op = find_operation(i, filler[i][n]);
            if (op == null || op.writes_seen != 2 || op.acks_seen != 1)
              ready = 0;
          end
        if (waited > 3000) begin
          fail("operations holding every table entry did not reach their last ack");
          finish_run();
        end
      end while (!ready);
      for (int i = 0; i < LANES; i++)
        lanes[i].knobs.hold_final_acks = 0;

      // Free the lowest or the highest slot, which the zero-byte operation then takes
      for (int i = 0; i < LANES; i++) begin
        freed[i] = null;
        other[i] = null;
        for (int n = 0; n < tracked_ops; n++) begin
          operation op;
          op = find_operation(i, filler[i][n]);
          if (freed[i] == null || (y_below ? op.slot < freed[i].slot : op.slot > freed[i].slot))
            freed[i] = op;
        end
        freed[i].release_edge = core_cycle;
      end
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        ready = 1;
        for (int i = 0; i < LANES; i++)
          if (!freed[i].completed)
            ready = 0;
        if (waited > 1000) begin
          fail("released operation did not complete");
          finish_run();
        end
      end while (!ready);

      for (int i = 0; i < LANES; i++) begin
        tile t;
        ack_latency[i] = int'(freed[i].completion_edge - freed[i].last_ack_edge);
        for (int n = 0; n < tracked_ops; n++) begin
          operation op;
          op = find_operation(i, filler[i][n]);
          if (op != freed[i] && (other[i] == null || (y_below ? op.slot > other[i].slot : op.slot < other[i].slot)))
            other[i] = op;
        end
        t = zero_byte_tile(i);
        zero_id[i] = t.barrier_id;
        // Its last ack is timed from the zero-byte header so that both may finish together
        other[i].release_barrier = int'(t.barrier_id);
        other[i].release_offset = 5 + zero_latency[i] - ack_latency[i] + ((round / 2 + i) % 7 - 3) - 1;
        send_tile(i, t, 0, 0);
      end
      waited = 0;
      do begin
        operation y;
        @(posedge core_clk);
        waited++;
        ready = 1;
        for (int i = 0; i < LANES; i++) begin
          y = find_operation(i, zero_id[i]);
          if (!other[i].completed || y == null || !y.completed)
            ready = 0;
        end
        if (waited > 1000) begin
          fail("operations finishing together did not both complete");
          finish_run();
        end
      end while (!ready);

      for (int i = 0; i < LANES; i++) begin
        operation y;
        operation x;
        longint predicted_x;
        longint predicted_y;
        longint expected_x;
        longint expected_y;
        int y_slot;
        y = find_operation(i, zero_id[i]);
        x = other[i];
        y_slot = freed[i].slot;
        predicted_x = x.last_ack_edge + ack_latency[i];
        predicted_y = y.close_edge + zero_latency[i];
        expected_x = predicted_x;
        expected_y = predicted_y;
        if (predicted_x == predicted_y) begin
          if (y_slot < x.slot) begin
            ties_below++;
            expected_x = predicted_x + 1;
          end else begin
            ties_above++;
            expected_y = predicted_y + 1;
          end
        end
        if (x.completion_edge != expected_x || y.completion_edge != expected_y)
          fail($sformatf("lane %0d: barrier %h (slot %0d) completed at %0d, expected %0d; zero-byte barrier %h (slot %0d) at %0d, expected %0d",
                         i, x.barrier_id, x.slot, x.completion_edge, expected_x, y.barrier_id, y_slot,
                         y.completion_edge, expected_y));
      end

      for (int i = 0; i < LANES; i++)
        for (int n = 0; n < tracked_ops; n++) begin
          operation op;
          op = find_operation(i, filler[i][n]);
          op.release_edge = core_cycle;
          op.release_barrier = -1;
        end
      wait_idle($sformatf("completion round %0d", round), 2000);
    end
    note($sformatf("same-cycle completions: %0d with the zero-byte slot lower, %0d with it higher", ties_below, ties_above));
    if (ties_below == 0 || ties_above == 0)
      fail("no two operations of a lane finished in the same cycle in both slot orders");

    case_idle_completion();
    case_ack_with_total();
    case_full_table();
    case_one_beat_then_header();
    case_second_ack_first();
    case_queue_backlog();
    case_table_depth();
    case_mebibyte();
    case_reset_in_flight();
  endtask

  // Completion and credit protocol cases, each with exactly one sm<i>_bar_valid per operation
  int pulses_before [LANES];

  function automatic void count_pulses();
    for (int i = 0; i < LANES; i++)
      pulses_before[i] = lanes[i].bar_pulses;
  endfunction

  function automatic void check_pulses(string what, int lane, int expected);
    int seen;
    seen = lanes[lane].bar_pulses - pulses_before[lane];
    if (seen != expected)
      fail($sformatf("%s: lane %0d gave %0d completions for %0d operations", what, lane, seen, expected));
  endfunction

  task automatic wait_operations(string what, bit [15:0] ids [LANES][$], int writes, int acks, int timeout);
    int waited;
    bit ready;
    waited = 0;
    do begin
      @(posedge core_clk);
      ready = 1;
      for (int i = 0; i < LANES; i++)
        foreach (ids[i][n]) begin
          operation op;
          op = find_operation(i, ids[i][n]);
          if (op == null || op.writes_seen < writes || op.acks_seen < acks)
            ready = 0;
        end
      if (++waited > timeout) begin
        fail($sformatf("%s: operations did not reach %0d writes and %0d acks", what, writes, acks));
        finish_run();
      end
    end while (!ready);
  endtask

  // A zero-byte, a one-beat and a malformed command, each into an idle lane
  task automatic case_idle_completion();
    count_pulses();
    for (int i = 0; i < LANES; i++)
      send_tile(i, zero_byte_tile(i), 0, 0);
    wait_idle("zero-byte command into an idle lane", 2000);
    for (int i = 0; i < LANES; i++)
      send_beat(i, 1, 1, small_tile(i, 1).beat(0), 0);
    wait_idle("one-beat command into an idle lane", 2000);
    for (int i = 0; i < LANES; i++) begin
      tile bad;
      bad = small_tile(i, 2);
      bad.global_base[4] = 1;
      send_tile(i, bad, 0, 0);
    end
    wait_idle("malformed descriptor into an idle lane", 2000);
    for (int i = 0; i < LANES; i++)
      check_pulses("commands into an idle lane", i, 3);
  endtask

  // Two writes, then a walk over out-of-bounds sectors while the second read
  // is held; the first write's ack is swept over the cycles around the total
  task automatic case_ack_with_total();
    for (int round = 0; round < 2; round++) begin
      bit [15:0] ids [LANES][$];
      count_pulses();
      for (int i = 0; i < LANES; i++) begin
        tile t;
        t = inside_tile(i, 2, 3, 8, 2, 12, 1, 1, i % 4, FILL_RANDOM);
        t.size[1] = t.origin[1] + 2;
        t.size[2] = t.origin[2] + 1;
        lanes[i].knobs.req_budget = 1;
        lanes[i].knobs.ack_plan = '{4 + 2 * i + round, 1};
        ids[i].push_back(t.barrier_id);
        send_tile(i, t, 0, 0);
      end
      wait_operations("first write before the total", ids, 1, 0, 1000);
      wait_cycles(25);
      for (int i = 0; i < LANES; i++)
        lanes[i].knobs.req_budget = -1;
      wait_idle($sformatf("ack with the total, round %0d", round), 2000);
      for (int i = 0; i < LANES; i++)
        check_pulses("ack with the total", i, 1);
    end
  endtask

  // A full table, one completion, and a waiting header taken in the next cycle
  task automatic case_full_table();
    bit [15:0] ids [LANES][$];
    tile waiting [LANES];
    operation freed [LANES];
    int waited;
    bit ready;
    count_pulses();
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.hold_final_acks = 1;
      for (int n = 0; n < tracked_ops; n++) begin
        tile t;
        t = small_tile(i, 2);
        ids[i].push_back(t.barrier_id);
        send_tile(i, t, 0, 0);
      end
      waiting[i] = small_tile(i, 1);
      send_tile(i, waiting[i], 0, 0);
    end
    wait_operations("full table", ids, 2, 1, 3000);
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.hold_final_acks = 0;
      freed[i] = null;
      foreach (ids[i][n]) begin
        operation op;
        op = find_operation(i, ids[i][n]);
        if (op.slot == i % tracked_ops)
          freed[i] = op;
      end
      if (freed[i] == null) begin
        fail($sformatf("lane %0d: no operation of a full table in slot %0d", i, i % tracked_ops));
        finish_run();
      end
      freed[i].release_edge = core_cycle;
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      ready = 1;
      for (int i = 0; i < LANES; i++)
        if (!freed[i].completed || find_operation(i, waiting[i].barrier_id) == null)
          ready = 0;
      if (++waited > 1000) begin
        fail("full table: the completion or the waiting header did not come");
        finish_run();
      end
    end while (!ready);
    for (int i = 0; i < LANES; i++) begin
      operation op;
      op = find_operation(i, waiting[i].barrier_id);
      if (op.header_edge != freed[i].completion_edge + 1)
        fail($sformatf("lane %0d: header waiting on a full table taken at %0d, completion of slot %0d seen at %0d",
                       i, op.header_edge, freed[i].slot, freed[i].completion_edge));
      foreach (ids[i][n])
        find_operation(i, ids[i][n]).release_edge = core_cycle;
    end
    wait_idle("full table", 3000);
    for (int i = 0; i < LANES; i++)
      check_pulses("full table", i, tracked_ops + 1);
  endtask

  // One entry free, taken by a one-beat command, and a header right behind it
  task automatic case_one_beat_then_header();
    bit [15:0] ids [LANES][$];
    tile follower [LANES];
    count_pulses();
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.hold_final_acks = 1;
      for (int n = 0; n < tracked_ops - 1; n++) begin
        tile t;
        t = small_tile(i, 2);
        ids[i].push_back(t.barrier_id);
        send_tile(i, t, 0, 0);
      end
    end
    wait_operations("one entry free", ids, 2, 1, 3000);
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.hold_final_acks = 0;
      send_beat(i, 1, 1, small_tile(i, 1).beat(0), 0);
      follower[i] = small_tile(i, 2);
      send_tile(i, follower[i], 0, 0);
    end
    wait_cycles(80);
    for (int i = 0; i < LANES; i++) begin
      foreach (ids[i][n])
        find_operation(i, ids[i][n]).release_edge = core_cycle;
      send_tile(i, small_tile(i, 1), 0, 0);
    end
    wait_idle("one-beat command and a header behind it", 3000);
    for (int i = 0; i < LANES; i++) begin
      operation op;
      op = find_operation(i, follower[i].barrier_id);
      if (op == null || op.discarded || !op.completed)
        fail($sformatf("lane %0d did not execute the header behind a one-beat command into the last entry", i));
      check_pulses("one-beat command and a header behind it", i, tracked_ops + 2);
    end
  endtask

  // Every table entry taken by a header while the L2 side holds the acks
  task automatic case_table_depth();
    bit [15:0] ids [LANES][$];
    int waited;
    bit ready;
    count_pulses();
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.hold_final_acks = 1;
      for (int n = 0; n < tracked_ops; n++) begin
        tile t;
        t = small_tile(i, 2);
        ids[i].push_back(t.barrier_id);
        send_tile(i, t, 0, 0);
      end
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      ready = 1;
      for (int i = 0; i < LANES; i++)
        if (lanes[i].live.size() < tracked_ops)
          ready = 0;
      if (++waited > 40 * tracked_ops) begin
        for (int i = 0; i < LANES; i++)
          if (lanes[i].live.size() < tracked_ops)
            fail($sformatf("lane %0d took %0d of %0d headers while the L2 side held the acks",
                           i, lanes[i].live.size(), tracked_ops));
        break;
      end
    end while (!ready);
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.hold_final_acks = 0;
      foreach (ids[i][n]) begin
        operation op;
        op = find_operation(i, ids[i][n]);
        if (op != null)
          op.release_edge = core_cycle;
      end
    end
    wait_idle("every table entry in use", 3000);
    for (int i = 0; i < LANES; i++)
      check_pulses("every table entry in use", i, tracked_ops);
  endtask

  // One operation of exactly 1 MiB on lane 0, and one of 1 MiB and 8 KiB on
  // lane 1, with every ack held until the operation's last write has left
  localparam int MEBIBYTE_CYCLES = 70000;

  function automatic bit command_closed(int lane, int id);
    operation op;
    op = find_operation(lane, id);
    return op != null && op.outcome != null;
  endfunction

  task automatic case_mebibyte();
    tile big [2];
    int waited;
    big[0] = inside_tile(0, 4, 2, 256, 256, 1, 1, 1, 0, FILL_RANDOM);
    big[1] = inside_tile(1, 4, 3, 256, 129, 2, 1, 1, 1, FILL_RANDOM);
    for (int i = 0; i < 2; i++) begin
      lanes[i].knobs.drain_min = 1;
      lanes[i].knobs.drain_max = 2;
      lanes[i].knobs.ack_min = 1;
      lanes[i].knobs.ack_max = 4;
      lanes[i].knobs.hold_acks_to_walk_end = 1;
      send_tile(i, big[i], 0, 0);
    end
    watchdog_ns += 2.0 * MEBIBYTE_CYCLES * core_period_ns;
    waited = 0;
    while (!command_closed(0, big[0].barrier_id) || !command_closed(1, big[1].barrier_id)) begin
      if (++waited > 200) begin
        fail("the 1 MiB commands were not taken");
        finish_run();
      end
      @(posedge core_clk);
    end
    for (int i = 0; i < 2; i++) begin
      operation op;
      lanes[i].knobs.hold_acks_to_walk_end = 0;
      op = find_operation(i, big[i].barrier_id);
      note($sformatf("lane %0d: operation of %0d bytes in %0d writes", i, op.outcome.bytes, op.expected_writes()));
    end
    wait_idle("1 MiB operations with late acks", MEBIBYTE_CYCLES);
  endtask

  // Two full-sector writes, the second acked first, both after the total
  task automatic case_second_ack_first();
    count_pulses();
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.ack_plan = '{14, 2};
      send_tile(i, small_tile(i, 2), 0, 0);
    end
    wait_idle("second write acked first", 2000);
    for (int i = 0; i < LANES; i++)
      check_pulses("second write acked first", i, 1);
  endtask

  // A command, a one-beat command and a header right behind them, into an
  // idle lane, then a command, a header and a header that cuts it. The first
  // is handed to the walker only once its start address is summed, a few
  // cycles after its last beat, so the third operation waits in the last
  // position of the walker's queue.
  task automatic case_queue_backlog();
    count_pulses();
    for (int i = 0; i < LANES; i++) begin
      send_tile(i, small_tile(i, 2), 0, 0);
      send_beat(i, 1, 1, small_tile(i, 1).beat(0), 0);
      send_tile(i, small_tile(i, 2), 0, 0);
    end
    wait_idle("three operations queued for the walker", 2000);
    for (int i = 0; i < LANES; i++)
      check_pulses("three operations queued for the walker", i, 3);

    // The one-beat command holds ready low for a cycle, so the third header
    // can come too late to queue behind it. A header that cuts an open
    // command needs no such cycle.
    count_pulses();
    for (int i = 0; i < LANES; i++) begin
      send_tile(i, small_tile(i, 2), 0, 0);
      send_beat(i, 1, 0, small_tile(i, 1).beat(0), 0);
      send_tile(i, small_tile(i, 2), 0, 0);
    end
    wait_idle("three operations queued behind a cut", 2000);
    for (int i = 0; i < LANES; i++)
      check_pulses("three operations queued behind a cut", i, 3);
  endtask

  // A core reset with writes, credits and acks in flight, the first credit
  // pulse 8 cycles after the release and a command offered in the first cycle
  task automatic case_reset_in_flight();
    longint base [LANES];
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.drain_min = 4;
      lanes[i].knobs.drain_max = 8;
      lanes[i].knobs.ack_min = 10;
      lanes[i].knobs.ack_max = 30;
      base[i] = lanes[i].writes_since_reset;
      send_tile(i, stream_tile(i, 120, i % 4, FILL_RANDOM), 0, 0);
    end
    for (int i = 0; i < LANES; i++)
      wait_writes(i, base[i] + 30, 3000);
    for (int i = 0; i < LANES; i++)
      lanes[i].knobs.stale_in_reset = 1;
    to_core_phase();
    assert_resets(1, 0, core_reset_cycles, 0);
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.credit_depth = 6;
      lanes[i].knobs.credit_start = 8;
      lanes[i].knobs.drain_hold = 1;
      send_tile(i, long_tile(i, 3), 0, 0);
    end
    release_resets();
    count_pulses();
    for (int i = 0; i < LANES; i++)
      lanes[i].knobs.stale_in_reset = 0;
    wait_cycles(300);
    for (int i = 0; i < LANES; i++) begin
      if (lanes[i].writes_since_reset != 6)
        fail($sformatf("lane %0d issued %0d writes on a grant of 6 after a core reset", i, lanes[i].writes_since_reset));
      lanes[i].knobs.drain_hold = 0;
    end
    wait_idle("after a core reset with traffic in flight", 3000);
    for (int i = 0; i < LANES; i++) begin
      check_pulses("after a core reset with traffic in flight", i, 1);
      lanes[i].knobs.credit_depth = 16;
      lanes[i].knobs.drain_min = 1;
      lanes[i].knobs.drain_max = 1;
    end
  endtask

  // Every swizzle mode in every row phase, smem_base at row offsets (R6)
  task automatic test_swizzle();
    start_up("together");
    for (int mode = 0; mode < 4; mode++)
      for (int a = 0; a < 4096; a++)
        if (swizzle_address(18'(a), 2'(mode)) != stored_address(18'(a), 2'(mode)))
          fail($sformatf("model swizzle of %h in mode %0d disagrees with the bench", a, mode));
    if ((swizzle_address(18'h100, 2'd3) & ~18'h1f) != 18'h120)
      fail("model: logical sector 0 of row 2 in 128-byte mode is not read from physical sector 1");
    for (int combo = 0; combo < 128; combo++) begin
      tile t;
      int lane;
      int elem_log2;
      lane = combo % LANES;
      elem_log2 = random_range(0, 4);
      t = tensor_tile(lane, elem_log2, 2 + combo % 2, (1 << random_range(0, 3)) * (32 >> elem_log2),
                      random_range(8, 12), 3, 1, 1, combo / 32);
      place_tile(lane, t, 1024, ((combo / 4) % 8) * 128 + (combo % 4) * 32, FILL_RANDOM);
      send_tile(lane, t, 0, 0);
    end
    wait_idle("swizzle", 20000);
  endtask

  // Staging slots reused: all-ones sectors, then sparse ones in the same slots (R7)
  task automatic test_reuse();
    start_up("together");
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.drain_max = 3;
      lanes[i].knobs.ack_max = 30;
    end
    for (int i = 0; i < LANES; i++) begin
      for (int n = 0; n < 3; n++) begin
        tile t;
        t = tensor_tile(i, 0, 2, 256, 25, 1, 1, 1, n % 4);
        t.global_base = 49'h1_ffff_f000_0000 | (49'(n) << 24);
        place_tile(i, t, 128, 0, FILL_ONES);
        send_tile(i, t, 0, 0);
      end
      for (int n = 0; n < 3; n++) begin
        tile t;
        t = tensor_tile(i, 0, 2, 32, 200, 1, 1, 1, (n + 1) % 4);
        t.global_base = 49'(n) << 16;
        t.size[0] = t.origin[0] + 32'(random_range(1, 31));
        place_tile(i, t, 128, 0, FILL_SPARSE);
        send_tile(i, t, 0, 0);
      end
    end
    wait_idle("staging reuse", 30000);
  endtask

  localparam int DESCRIPTOR_CASES = 78;

  // A well-formed box of random shape, with the tensor's edges anywhere around it
  function automatic tile random_case(int lane);
    tile t;
    int elem_log2;
    int per_sector;
    int dims;
    elem_log2 = random_range(0, 4);
    per_sector = 32 >> elem_log2;
    dims = random_range(1, 5);
    t = tensor_tile(lane, elem_log2, dims, per_sector * random_range(1, 4), random_range(1, 4), random_range(1, 3),
                    random_range(1, 3), random_range(1, 3), random_range(0, 3));
    t.origin[0] = 32'(per_sector * random_range(-5, 3));
    t.size[0] = 32'(random_range(0, 8 * per_sector));
    for (int k = 1; k < dims; k++) begin
      t.origin[k] = 32'(random_range(-3, 3));
      t.size[k] = 32'(random_range(0, 6));
    end
    for (int k = 1; k < 5; k++)
      t.stride[k] = {8'($urandom), $urandom} & 40'hff_ffff_ffe0;
    place_tile(lane, t, 32, 0, FILL_RANDOM);
    return t;
  endfunction

  // Malformed descriptors, clipping in each dimension, wrap-around and zero-byte boxes (R8)
  function automatic tile descriptor_case(int lane, int index);
    tile t;
    int k;
    t = inside_tile(lane, 2, 3, 16, 3, 2, 1, 1, random_range(0, 3), FILL_RANDOM);
    case (index)
      0: t.global_base[4] = 1;
      1: t.global_base[0] = 1;
      2: t.smem_base = t.smem_base + 18'd16;
      3: t.smem_base = t.smem_base + 18'd4;
      4: begin
        // fp32 rows 100 elements wide, 400 bytes apart
        t.dims = 2;
        t.origin[0] = 0;
        t.size[0] = 100;
        t.stride[1] = 400;
      end
      5: t.stride[2] = t.stride[2] + 40'd4;
      6: begin
        t = inside_tile(lane, 0, 5, 64, 2, 2, 2, 2, 0, FILL_RANDOM);
        t.stride[4] = t.stride[4] + 40'd16;
      end
      7: t.origin[0] = 4;
      8: t.origin[0] = -4;
      9: begin
        t = inside_tile(lane, 0, 1, 64, 1, 1, 1, 1, 1, FILL_RANDOM);
        t.origin[0] = 1;
      end
      10: t.box[0] = 4;
      11: begin
        t = inside_tile(lane, 0, 1, 32, 1, 1, 1, 1, 2, FILL_RANDOM);
        t.box[0] = 33;
      end
      12: begin
        t = inside_tile(lane, 4, 1, 4, 1, 1, 1, 1, 3, FILL_RANDOM);
        t.box[0] = 3;
      end
      13: t.elem_log2 = 5;
      14: t.elem_log2 = 6;
      15: t.elem_log2 = 7;
      16: t.dims = 0;
      17: t.dims = 6;
      18: t.dims = 7;
      // Well formed from here on
      19: begin
        // Beats of unused dimensions carry noise
        t.dims = 2;
        for (int d = 2; d < 5; d++) begin
          t.size[d] = $urandom;
          t.stride[d] = {$urandom, $urandom};
          t.origin[d] = $urandom;
          t.box[d] = random_range(1, 256);
        end
      end
      20: begin
        t.dims = 1;
        t.stride[1] = 40'h123;
      end
      21: begin
        t = inside_tile(lane, 1, 1, 64, 1, 1, 1, 1, 1, FILL_RANDOM);
        t.origin[0] = -32;
        t.size[0] = 20;
      end
      22: t.size[0] = t.origin[0] + 32'(t.box[0] - 11);
      23, 24, 25, 26: begin
        k = index - 22;
        t = inside_tile(lane, 2, 5, 8, 3, 3, 2, 2, index % 4, FILL_RANDOM);
        t.origin[k] = -1;
      end
      27, 28, 29, 30: begin
        k = index - 26;
        t = inside_tile(lane, 2, 5, 8, 3, 3, 2, 2, index % 4, FILL_RANDOM);
        t.size[k] = t.origin[k] + 32'(t.box[k] - 1);
      end
      31, 32, 33, 34, 35: begin
        k = index - 31;
        t = inside_tile(lane, 2, 5, 8, 3, 3, 2, 2, index % 4, FILL_RANDOM);
        t.size[k] = 0;
      end
      36: begin
        t = inside_tile(lane, 2, 5, 8, 3, 3, 2, 2, 0, FILL_RANDOM);
        t.origin[2] = t.size[2] + 5;
      end
      37: begin
        // Coordinates beyond 2^31 - 1 are still in bounds of a large tensor
        t = inside_tile(lane, 0, 2, 32, 32, 1, 1, 1, 1, FILL_RANDOM);
        t.size[1] = 32'hffff_ffff;
        t.origin[1] = 32'h7fff_fff0;
      end
      38: t.origin[1] = 32'h8000_0000;
      39: begin
        t = inside_tile(lane, 0, 1, 256, 1, 1, 1, 1, 2, FILL_RANDOM);
        t.global_base = 49'h1_ffff_ffff_ffc0;
      end
      40: begin
        t = inside_tile(lane, 2, 2, 8, 4, 1, 1, 1, 3, FILL_RANDOM);
        t.stride[1] = 40'hff_ffff_ffe0;
      end
      41: begin
        t = inside_tile(lane, 2, 5, 8, 2, 2, 3, 2, 1, FILL_RANDOM);
        t.origin[3] = -1;
        t.size[4] = t.origin[4] + 1;
      end
      42: begin
        t = inside_tile(lane, 4, 3, 2, 3, 2, 1, 1, 2, FILL_RANDOM);
        t.size[0] = t.origin[0] + 1;
      end
      43: begin
        t = inside_tile(lane, 3, 4, 8, 3, 2, 2, 1, 0, FILL_RANDOM);
        t.size[0] = t.origin[0] + 5;
        t.origin[1] = -1;
      end
      // Long boxes in each dimension, up to the 256-element limit
      44: t = inside_tile(lane, 2, 5, 16, 1, 1, 1, 70, 1, FILL_RANDOM);
      45: t = inside_tile(lane, 2, 5, 8, 150, 1, 1, 1, 2, FILL_RANDOM);
      46: t = inside_tile(lane, 2, 5, 8, 1, 150, 1, 1, 3, FILL_RANDOM);
      47: t = inside_tile(lane, 2, 5, 8, 1, 1, 150, 1, 0, FILL_RANDOM);
      48: t = inside_tile(lane, 2, 5, 8, 1, 1, 1, 256, 1, FILL_RANDOM);
      49: t = inside_tile(lane, 2, 2, 8, 256, 1, 1, 1, 2, FILL_RANDOM);
      50: begin
        t = inside_tile(lane, 2, 5, 16, 2, 1, 1, 3, 3, FILL_RANDOM);
        t.origin[4] = -1;
      end
      51: begin
        t = inside_tile(lane, 2, 5, 8, 2, 2, 2, 3, 0, FILL_RANDOM);
        t.size[4] = t.origin[4] + 2;
      end
      // Dimension 0 clipped far below and far above, and rows of 128 sectors
      52: begin
        t = inside_tile(lane, 2, 2, 256, 2, 1, 1, 1, 1, FILL_RANDOM);
        t.origin[0] = -128;
        t.size[0] = 100;
      end
      53: t = inside_tile(lane, 4, 1, 256, 1, 1, 1, 1, 2, FILL_RANDOM);
      54: begin
        t = inside_tile(lane, 4, 1, 256, 1, 1, 1, 1, 3, FILL_RANDOM);
        t.origin[0] = -200;
        t.size[0] = 30;
      end
      55: begin
        t = inside_tile(lane, 0, 2, 256, 2, 1, 1, 1, 0, FILL_RANDOM);
        t.origin[0] = -224;
        t.size[0] = 10;
      end
      // Coordinates and sizes with their high bits set
      56: begin
        t = inside_tile(lane, 0, 1, 64, 1, 1, 1, 1, 1, FILL_RANDOM);
        t.origin[0] = 32'h7fff_ff00;
        t.size[0] = 32'hffff_ffff;
      end
      57: begin
        t = inside_tile(lane, 2, 5, 8, 2, 2, 2, 2, 2, FILL_RANDOM);
        for (int d = 2; d < 5; d++) begin
          t.origin[d] = 32'h7fff_fff0 + 32'(d);
          t.size[d] = 32'hffff_ffff;
        end
      end
      58: begin
        t = inside_tile(lane, 2, 5, 8, 2, 2, 2, 2, 3, FILL_RANDOM);
        t.origin[3] = 32'h8000_0000;
        t.origin[4] = 32'h8000_0000;
      end
      59: begin
        t = inside_tile(lane, 2, 5, 8, 2, 2, 2, 2, 0, FILL_RANDOM);
        for (int d = 1; d < 5; d++)
          t.stride[d] = {8'($urandom), $urandom} & 40'hff_ffff_ffe0;
      end
      60: begin
        t = inside_tile(lane, 0, 2, 64, 2, 1, 1, 1, 1, FILL_RANDOM);
        t.origin[0] = 32'h0002_0000 + 32'(32 * random_range(0, 63));
        t.size[0] = t.origin[0] + 40;
      end
      default: t = random_case(lane);
    endcase
    return t;
  endfunction

  // Every table entry but one holds a one-sector operation whose last ack is
  // withheld, so that the headers that follow can only take the entry left free
  operation pinned [LANES][$];

  task automatic pin_slots(int free_slot);
    bit [15:0] ids [LANES][$];
    int waited;
    bit ready;
    for (int i = 0; i < LANES; i++) begin
      pinned[i].delete();
      ids[i].delete();
      lanes[i].knobs.hold_final_acks = 1;
      for (int n = 0; n < tracked_ops; n++) begin
        tile t;
        t = small_tile(i, 1);
        ids[i].push_back(t.barrier_id);
        send_tile(i, t, 0, 0);
      end
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      ready = 1;
      for (int i = 0; i < LANES; i++)
        foreach (ids[i][n]) begin
          operation op;
          op = find_operation(i, ids[i][n]);
          if (op == null || op.writes_seen != 1)
            ready = 0;
        end
      if (waited > 3000) begin
        fail("operations holding the table entries did not issue their writes");
        finish_run();
      end
    end while (!ready);

    for (int i = 0; i < LANES; i++) begin
      operation released;
      lanes[i].knobs.hold_final_acks = 0;
      released = null;
      foreach (ids[i][n]) begin
        operation op;
        op = find_operation(i, ids[i][n]);
        if (op.slot == free_slot)
          released = op;
        else
          pinned[i].push_back(op);
      end
      if (released == null) begin
        fail($sformatf("lane %0d: no operation among %0d in flight used slot %0d", i, tracked_ops, free_slot));
        finish_run();
      end
      released.release_edge = core_cycle;
    end
    wait_pinned($sformatf("freeing slot %0d", free_slot), 1000);
  endtask

  // Waits until only the pinned operations are left
  task automatic wait_pinned(string what, int timeout);
    int waited;
    bit drained;
    waited = 0;
    forever begin
      drained = 1;
      for (int i = 0; i < LANES; i++)
        if (lanes[i].send_queue.size() != 0 || lanes[i].driver_busy || lanes[i].beat_held || lanes[i].framer.open ||
            lanes[i].expected_writes.size() != 0 || lanes[i].live.size() != pinned[i].size())
          drained = 0;
      if (drained)
        break;
      if (waited >= timeout) begin
        fail($sformatf("%s: traffic still pending after %0d cycles", what, timeout));
        for (int i = 0; i < LANES; i++)
          $display("  %s", lane_summary(i));
        finish_run();
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic unpin_slots();
    for (int i = 0; i < LANES; i++) begin
      foreach (pinned[i][n])
        pinned[i][n].release_edge = core_cycle;
      pinned[i].delete();
    end
  endtask

  // Every case on every lane and in every slot of the operation table
  task automatic test_descriptor();
    start_up("together");
    for (int slot = 0; slot < tracked_ops; slot++) begin
      pin_slots(slot);
      for (int index = 0; index < DESCRIPTOR_CASES; index++)
        for (int i = 0; i < LANES; i++) begin
          tile t;
          t = descriptor_case(i, index);
          for (int k = 0; k < 6; k++)
            send_beat(i, k == 0, k == 5, t.beat(k), k == 0 ? random_range(0, 4) : random_range(0, 2));
          send_tile(i, small_tile(i, random_range(1, 4)), random_range(0, 4), 0);
        end
      wait_pinned($sformatf("descriptor cases in slot %0d", slot), 40000);
      unpin_slots();
      wait_idle($sformatf("descriptor cases in slot %0d", slot), 2000);
    end
    wait_cycles(error_window_cycles);
    check_error_status();
    write(8'h04, 32'hffff);
    check_error_status();
  endtask

  // Shared-memory latency at and beyond the outstanding-read cap (R9)
  task automatic test_smem_latency();
    int latencies [LANES] = '{1, 2, 27, 28, 29, 32, 40, 100};
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.smem_latency = latencies[i];
      lanes[i].knobs.ack_max = 8;
    end
    start_up("together");
    clear_statistics();
    for (int i = 0; i < LANES; i++)
      send_tile(i, long_tile(i, 48), 0, 0);
    wait_idle("shared-memory latency", 40000);
    report_rates("shared-memory latency");
    for (int i = 0; i < LANES; i++) begin
      real expected;
      expected = latencies[i] <= 28 ? 1.0 : 32.0 / real'(latencies[i] + 4);
      if (latencies[i] <= 28 && lanes[i].write_rate() < 0.99)
        fail($sformatf("lane %0d runs at %.4f with a %0d-cycle shared memory", i, lanes[i].write_rate(), latencies[i]));
      if (latencies[i] > 28 && lanes[i].write_rate() < 0.95 * expected)
        fail($sformatf("lane %0d runs at %.4f with a %0d-cycle shared memory, expected about %.4f",
                       i, lanes[i].write_rate(), latencies[i], expected));
    end

    // A shared memory that stalls requests, at mixed latencies
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.req_ready_percent = 60;
      lanes[i].knobs.req_stall_percent = 3;
      lanes[i].knobs.smem_latency = random_range(1, 40);
    end
    for (int i = 0; i < LANES; i++)
      send_tile(i, stream_tile(i, 200, (i + 1) % 4, FILL_RANDOM), 0, 0);
    wait_idle("stalled shared memory", 20000);
    for (int i = 0; i < LANES; i++) begin
      lanes[i].knobs.req_ready_percent = 100;
      lanes[i].knobs.req_stall_percent = 0;
    end
  endtask

  // Transfers that must end in an ERROR response and change nothing
  task automatic error_transfers();
    bit [7:0] unaligned [7] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h0a, 8'h0f};
    bit [7:0] unmapped [9] = '{8'h10, 8'h14, 8'h18, 8'h1c, 8'h20, 8'h40, 8'h80, 8'hc0, 8'hfc};
    ahb_transfer t;
    bit [31:0] data;
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      for (int w = 0; w < 2; w++) begin
        ahb_access(w == 1, 8'h00, 32'h0, 3'(size), 2'd2, t);
        if (!t.error)
          fail($sformatf("%0d-byte %s of LANE_ENABLE got no ERROR response", 1 << size, w ? "write" : "read"));
        ahb_access(w == 1, 8'h04, 32'hffff, 3'(size), 2'd2, t);
        if (!t.error)
          fail($sformatf("%0d-byte %s of ERROR_STATUS got no ERROR response", 1 << size, w ? "write" : "read"));
      end
    end
    foreach (unaligned[n])
      for (int w = 0; w < 2; w++) begin
        ahb_access(w == 1, unaligned[n], 32'h0, 3'd2, 2'd2, t);
        if (!t.error)
          fail($sformatf("unaligned %s at %h got no ERROR response", w ? "write" : "read", unaligned[n]));
      end
    foreach (unmapped[n])
      for (int w = 0; w < 2; w++) begin
        ahb_access(w == 1, unmapped[n], 32'h0, 3'd2, 2'd2, t);
        if (!t.error)
          fail($sformatf("%s at unmapped %h got no ERROR response", w ? "write" : "read", unmapped[n]));
      end
    read(8'h00, data);
    check_error_status();
  endtask

  // IDLE, BUSY and unselected transfers do nothing and take no wait state
  task automatic quiet_transfers();
    ahb_transfer t;
    bit [31:0] data;
    for (int trans = 0; trans < 2; trans++) begin
      ahb_access(1, 8'h00, 32'h0, 3'd2, 2'(trans), t);
      if (t.error || t.waits != 0)
        fail($sformatf("%s transfer got error %0d after %0d wait states", trans == 0 ? "IDLE" : "BUSY", t.error, t.waits));
    end
    t = new;
    t.write = 1;
    t.addr = 8'h00;
    t.wdata = 32'h0;
    t.select = 0;
    u_ahb.run(t);
    if (t.error || t.waits != 0)
      fail("unselected transfer was answered");
    read(8'h00, data);
  endtask

  // Waits until an event's report is due and checks that ERROR_STATUS shows it
  task automatic check_report_time(int bit_index, longint event_edge);
    bit [31:0] data;
    while (core_cycle < event_edge + longint'($ceil(8 * FAB_PERIOD_NS / core_period_ns)) + 3)
      @(posedge core_clk);
    read(8'h04, data);
    if (!data[bit_index])
      fail($sformatf("ERROR_STATUS bit %0d not set 8 fabric cycles after its event", bit_index));
    write(8'h04, 32'hffff);
  endtask

  // Register map, ERROR responses, write-one-to-clear, LANE_ENABLE in traffic, wait states
  task automatic test_ahb();
    bit [31:0] data;
    ahb_transfer t;
    ahb_transfer second;
    tile bad;
    tile split [LANES];
    longint base;
    int pending_cycles;
    start_up("together");

    // Reset values
    read(8'h00, data);
    read(8'h04, data);
    read(8'h08, data);
    if (data != 0)
      fail($sformatf("CONFIG_STATUS reads %h after reset", data));
    read(8'h0c, data);

    // Reserved bits, and writes to read-only registers
    write(8'h00, 32'hffff_ff5a);
    read(8'h00, data);
    settle_configuration();
    write(8'h00, 32'hffff_ffff);
    read(8'h00, data);
    settle_configuration();
    write(8'h08, 32'hffff_ffff);
    read(8'h08, data);
    write(8'h0c, 32'h0);
    read(8'h0c, data);

    // Sticky bits and write-one-to-clear
    for (int i = 0; i < LANES; i++) begin
      bad = small_tile(i, 2);
      bad.global_base[4] = 1;
      send_tile(i, bad, 0, 0);
    end
    for (int i = 0; i < 4; i++)
      send_stray(i, 0, 0);
    wait_idle("error events", 3000);
    wait_cycles(3 * error_window_cycles);
    check_error_status();
    write(8'h04, 32'h0000_03f0);
    check_error_status();
    write(8'h04, 32'h0);
    check_error_status();

    // ERROR responses change nothing, with error bits still set
    error_transfers();
    write(8'h04, 32'hffff);
    check_error_status();
    quiet_transfers();

    // Reports arrive within eight fabric cycles of an isolated event
    base = lanes[5].beats_taken;
    send_stray(5, 0, 0);
    wait_beats(5, base + 1);
    check_report_time(13, core_cycle - 1);
    bad = small_tile(6, 1);
    bad.smem_base = bad.smem_base + 18'd8;
    send_tile(6, bad, 0, 0);
    wait_idle("descriptor error event", 2000);
    check_report_time(6, find_operation(6, bad.barrier_id).completion_edge);

    // Back to back: a write then a read of it, a write then CONFIG_STATUS, two writes
    t = new;
    t.write = 1;
    t.addr = 8'h00;
    t.wdata = 32'h3c;
    second = new;
    second.addr = 8'h00;
    register_writing(8'h00, 32'h3c);
    u_ahb.run_pair(t, second);
    if (t.error || second.error)
      fail("back-to-back write and read of LANE_ENABLE got an ERROR response");
    register_written(8'h00, 32'h3c);
    register_read(second);
    settle_configuration();

    t = new;
    t.write = 1;
    t.addr = 8'h00;
    t.wdata = 32'hc3;
    second = new;
    second.addr = 8'h08;
    register_writing(8'h00, 32'hc3);
    u_ahb.run_pair(t, second);
    register_written(8'h00, 32'hc3);
    if (!second.rdata[0])
      fail($sformatf("CONFIG_STATUS %h right after a LANE_ENABLE write shows no pending transfer", second.rdata));
    pending_cycles = 0;
    do begin
      read(8'h08, data);
      pending_cycles++;
    end while (data[0] && pending_cycles < 100);
    note($sformatf("configuration transfer pending for %0d CONFIG_STATUS reads", pending_cycles));
    settle_configuration();

    t = new;
    t.write = 1;
    t.addr = 8'h00;
    t.wdata = 32'hff;
    second = new;
    second.write = 1;
    second.addr = 8'h00;
    second.wdata = 32'hff;
    register_writing(8'h00, 32'hff);
    u_ahb.run_pair(t, second);
    register_written(8'h00, 32'hff);
    if (second.waits == 0)
      fail("a LANE_ENABLE write right after another took no wait state");
    settle_configuration();

    // LANE_ENABLE in mid-traffic: disabled lanes finish what they took and take nothing more,
    // not even the rest of a command whose first beats they took
    for (int i = 0; i < LANES; i++) begin
      send_tile(i, stream_tile(i, 200, i % 4, FILL_RANDOM), 0, 0);
      send_tile(i, stream_tile(i, 200, (i + 2) % 4, FILL_RANDOM), 0, 0);
    end
    for (int i = 4; i < LANES; i++) begin
      split[i] = small_tile(i, 2);
      for (int b = 0; b < 3; b++)
        send_beat(i, b == 0, 0, split[i].beat(b), 0);
    end
    for (int i = 0; i < LANES; i++)
      wait_writes(i, 50, 3000);
    for (int i = 4; i < LANES; i++)
      if (!lanes[i].framer.open || lanes[i].send_queue.size() != 0)
        fail($sformatf("lane %0d has not taken the first beats of its split command", i));
    write(8'h00, 32'h0f);
    settle_configuration();
    for (int i = 4; i < LANES; i++) begin
      for (int b = 3; b < 6; b++)
        send_beat(i, 0, b == 5, split[i].beat(b), 0);
      send_tile(i, small_tile(i, 2), 0, 0);
    end
    wait_cycles(600);
    for (int i = 4; i < LANES; i++) begin
      foreach (lanes[i].live[n])
        if (lanes[i].live[n].outcome != null)
          fail($sformatf("lane %0d: %s not finished 600 cycles after the lane was disabled", i, lanes[i].live[n].describe()));
      if (lanes[i].send_queue.size() != 9)
        fail($sformatf("lane %0d took %0d beats while disabled", i, 9 - lanes[i].send_queue.size()));
    end
    write(8'h00, 32'hff);
    settle_configuration();
    wait_idle("lanes enabled again", 6000);

    // A configuration write waits while the core is in reset, and lands after it
    to_core_phase();
    assert_resets(1, 0, 300, 0);
    fork
      release_resets();
      begin
        repeat (8) @(posedge fab_clk);
        ahb_access(0, 8'h08, 32'h0, 3'd2, 2'd2, t);
        if (t.error || !t.rdata[1])
          fail($sformatf("CONFIG_STATUS read in a core reset: data %h, error %0d", t.rdata, t.error));
        write_register(8'h00, 32'hfe, t);
        if (t.data_edge <= core_release_edge)
          fail($sformatf("LANE_ENABLE write ended at core cycle %0d, before the core reset ended at %0d", t.data_edge, core_release_edge));
        note($sformatf("LANE_ENABLE write in a core reset took %0d wait states", t.waits));
      end
    join
    settle_configuration();
    base = lanes[0].beats_taken;
    send_tile(0, small_tile(0, 2), 0, 0);
    send_tile(1, small_tile(1, 2), 0, 0);
    wait_cycles(60);
    if (lanes[0].beats_taken != base)
      fail("lane 0 took a command although the LANE_ENABLE write made in reset disables it");
    write(8'h00, 32'hff);
    settle_configuration();
    wait_idle("after the configuration write in reset", 3000);
  endtask

  // The engine as built with TRACKED_OPS, which the bench is told
  task automatic test_table_depth();
    start_up("together");
    if (tracked_ops != TRACKED_OPS)
      fail($sformatf("PARAMETERS gives TRACKED_OPS %0d, the engine is built with %0d", tracked_ops, TRACKED_OPS));
    set_traffic(4, 16, 1, 6);
    case_table_depth();
  endtask

  // Watchdog, about twice the longest run's simulated time; a long case
  // extends it by its own allowance
  initial begin
    #1;
    case (test_name)
      "fab_reset": watchdog_ns = 150000.0;
      "descriptor": watchdog_ns = 120000.0;
      default: watchdog_ns = 40000.0;
    endcase
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail($sformatf("watchdog: the run did not finish in %.0f ns", watchdog_ns));
    finish_run();
  end

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    core_reset_cycles = 64;
    if (int'($ceil(FAB_RESET_CYCLES * FAB_PERIOD_NS / core_period_ns)) > core_reset_cycles)
      core_reset_cycles = int'($ceil(FAB_RESET_CYCLES * FAB_PERIOD_NS / core_period_ns));
    error_window_cycles = int'($ceil(8 * FAB_PERIOD_NS / core_period_ns)) + 6;
    create_lanes();
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
    join_none
    note($sformatf("test %s, core period %.3f ns, core reset %0d cycles", test_name, core_period_ns, core_reset_cycles));

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "credit": test_credit();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "framing": test_framing();
      "completion": test_completion();
      "swizzle": test_swizzle();
      "reuse": test_reuse();
      "descriptor": test_descriptor();
      "smem_latency": test_smem_latency();
      "ahb": test_ahb();
      "table_depth": test_table_depth();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of run", 20000);
    check_error_status();
    finish_run();
  end

endmodule
