// Huasco tile testbench

module huasco_tile_tb;

  // Script operations, written by model/make_cases.py
  localparam logic [7:0] OP_INFO          = 8'h01;
  localparam logic [7:0] OP_FLIT          = 8'h02;
  localparam logic [7:0] OP_EXPECT        = 8'h03;
  localparam logic [7:0] OP_MASK          = 8'h04;
  localparam logic [7:0] OP_WAIT_DONE     = 8'h05;
  localparam logic [7:0] OP_WAIT          = 8'h06;
  localparam logic [7:0] OP_RESET         = 8'h07;
  localparam logic [7:0] OP_ARRAY         = 8'h08;
  localparam logic [7:0] OP_EXPECT_X      = 8'h09;
  localparam logic [7:0] OP_WAIT_EVENT    = 8'h0A;
  localparam logic [7:0] OP_PARTNER       = 8'h0B;
  localparam logic [7:0] OP_CHECK_CREDITS = 8'h0C;
  localparam logic [7:0] OP_CHECK_PACKETS = 8'h0D;
  localparam logic [7:0] OP_FIGURE        = 8'h0E;
  localparam logic [7:0] OP_DROP_OPTIONAL = 8'h0F;
  localparam logic [7:0] OP_HEADER        = 8'h10;
  localparam logic [7:0] OP_END           = 8'h11;
  localparam logic [7:0] OP_MARK          = 8'h12;
  localparam logic [7:0] OP_SHIFT         = 8'h13;
  localparam logic [7:0] OP_SPAN          = 8'h14;

  // Array behaviours of OP_ARRAY
  localparam int ARRAY_DROP        = 1;
  localparam int ARRAY_FIRST       = 2;
  localparam int ARRAY_ADD         = 3;
  localparam int ARRAY_LATE        = 4;
  localparam int ARRAY_STRAY       = 5;
  localparam int ARRAY_STRAY_FIRST = 6;
  localparam int ARRAY_AFTER_RESET = 7;

  // Sizes
  localparam int SCRIPT_MAX     = 8192;
  localparam int EXPECT_FLITS   = 8192;
  localparam int EXPECT_PACKETS = 2048;
  localparam int X_MAX          = 256;
  localparam int START_MAX      = 1024;
  localparam int EVENT_TIMEOUT  = 20000;

  // Link partner's receive buffer, granted to the tile after each reset
  localparam int PARTNER_DATA_CREDITS   = 16;
  localparam int PARTNER_CONFIG_CREDITS = 4;

  // Credits the tile must give after reset
  localparam int TILE_DATA_CREDITS   = 128;
  localparam int TILE_CONFIG_CREDITS = 4;

  // Default array latency in array cycles after plane 0 is seen; 2 keeps the
  // first beat within 4 array cycles of the second DAC beat at the pins
  localparam int ARRAY_LATENCY = 2;

  // Clocks, with the functional periods kept for the return from shift mode
  localparam real SHIFT_PERIOD_NS = 10.0;

  real period_ns;
  real adc_period_ns [2];
  real functional_period_ns;
  real functional_adc_period_ns [2];

  logic clk;
  logic adc0_clk;
  logic adc1_clk;

  initial begin
    period_ns = 1.25;
    adc_period_ns[0] = 2.500;
    adc_period_ns[1] = 2.490;
    void'($value$plusargs("period_ns=%f", period_ns));
    functional_period_ns = period_ns;
    functional_adc_period_ns = adc_period_ns;
    clk = 1'b0;
    /* verilator lint_off ZERODLY */
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    adc0_clk = 1'b0;
    #(0.31ns);
    /* verilator lint_off ZERODLY */
    forever #(adc_period_ns[0] * 0.5 * 1ns) adc0_clk = ~adc0_clk;
    /* verilator lint_on ZERODLY */
  end

  initial begin
    adc1_clk = 1'b0;
    #(0.83ns);
    /* verilator lint_off ZERODLY */
    forever #(adc_period_ns[1] * 0.5 * 1ns) adc1_clk = ~adc1_clk;
    /* verilator lint_on ZERODLY */
  end

  // Tile ports
  logic         rst_n;
  logic         rst_adc0_n;
  logic         rst_adc1_n;
  logic         net_rx_valid;
  logic         net_rx_head;
  logic         net_rx_class;
  logic [127:0] net_rx_flit;
  logic [1:0]   net_rx_credit;
  logic         net_tx_valid;
  logic         net_tx_head;
  logic         net_tx_class;
  logic [127:0] net_tx_flit;
  logic [1:0]   net_tx_credit;
  logic         dac0_valid;
  logic         dac0_first;
  logic [63:0]  dac0_data;
  logic         adc0_valid;
  logic         adc0_first;
  logic [127:0] adc0_code;
  logic         dac1_valid;
  logic         dac1_first;
  logic [63:0]  dac1_data;
  logic         adc1_valid;
  logic         adc1_first;
  logic [127:0] adc1_code;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  huasco_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .net_rx_valid  (net_rx_valid),
    .net_rx_head   (net_rx_head),
    .net_rx_class  (net_rx_class),
    .net_rx_flit   (net_rx_flit),
    .net_rx_credit (net_rx_credit),
    .net_tx_valid  (net_tx_valid),
    .net_tx_head   (net_tx_head),
    .net_tx_class  (net_tx_class),
    .net_tx_flit   (net_tx_flit),
    .net_tx_credit (net_tx_credit),
    .dac0_valid    (dac0_valid),
    .dac0_first    (dac0_first),
    .dac0_data     (dac0_data),
    .adc0_clk      (adc0_clk),
    .rst_adc0_n    (rst_adc0_n),
    .adc0_valid    (adc0_valid),
    .adc0_first    (adc0_first),
    .adc0_code     (adc0_code),
    .dac1_valid    (dac1_valid),
    .dac1_first    (dac1_first),
    .dac1_data     (dac1_data),
    .adc1_clk      (adc1_clk),
    .rst_adc1_n    (rst_adc1_n),
    .adc1_valid    (adc1_valid),
    .adc1_first    (adc1_first),
    .adc1_code     (adc1_code),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Cycle count and failures
  int    cycle;
  int    errors;
  string first_error;
  bit    finished;

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic string text_of(logic [127:0] value);
    string text;
    text = "";
    for (int i = 15; i >= 0; i--)
      if (value[8 * i +: 8] != 8'h00)
        text = $sformatf("%s%c", text, value[8 * i +: 8]);
    return text;
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors, first at: %s", errors, first_error);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // Reset state seen by the checkers: cycles since each pin fell or rose. A checker at an
  // edge reads the counts as they were before that edge, so rst_n_edge() adds 1.
  int core_low;
  int core_high;
  int array_high [2];
  int array_low [2];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low <= rst_n ? 0 : core_low + 1;
    core_high <= rst_n ? core_high + 1 : 0;
    array_low[0] <= rst_adc0_n ? 0 : array_low[0] + 1;
    array_low[1] <= rst_adc1_n ? 0 : array_low[1] + 1;
    array_high[0] <= rst_adc0_n ? array_high[0] + 1 : 0;
    array_high[1] <= rst_adc1_n ? array_high[1] + 1 : 0;
  end

  // Cycles since test_mode and scan_en were last seen high
  int  functional_cycles;
  bit  testing;

  assign testing = test_mode || scan_en;

  always @(posedge clk)
    functional_cycles <= testing ? 0 : functional_cycles + 1;

  // Edges of rst_n, numbered from 1 at the first clk edge after the pin changes. The
  // synchronizer puts the logic in reset just after edge 2, so the link input register
  // refuses flits from edge 3 and the output registers, cleared at edge 3, read as reset
  // from edge 4. The logic leaves reset just after edge 2 of the release, and the outputs
  // keep their reset values through edge 3 of it.
  localparam int RESET_INPUT_EDGE   = 3;
  localparam int RESET_OUTPUT_EDGE  = 4;
  localparam int RELEASE_QUIET_EDGE = 3;

  // After a shift the outputs can show chain data until the first edge with scan_en low
  // loads the reset into the scan flip-flops, so they read as reset from edge 2 after the
  // test controls fall.
  localparam int TEST_SETTLE_EDGE = 2;

  function automatic int rst_n_edge();
    return rst_n ? core_high + 1 : core_low + 1;
  endfunction

  function automatic bit settled();
    return !testing && functional_cycles + 1 >= TEST_SETTLE_EDGE;
  endfunction

  // Set once the outputs have been judged in reset; cleared by test mode
  bit rst_n_acted;

  function automatic bit outputs_in_reset();
    if (!settled())
      return 1'b0;
    if (!rst_n)
      return rst_n_edge() >= RESET_OUTPUT_EDGE;
    return rst_n_acted && rst_n_edge() <= RELEASE_QUIET_EDGE;
  endfunction

  always @(posedge clk)
    if (testing)
      rst_n_acted <= 1'b0;
    else if (!rst_n && outputs_in_reset())
      rst_n_acted <= 1'b1;

  // Transfer outputs at their reset values from edge 4 of rst_n to edge 3 of its release
  bit tx_idle_reported;

  always @(posedge clk)
    if (outputs_in_reset()) begin
      string when;
      if (rst_n)
        when = $sformatf("edge %0d of the release of rst_n", rst_n_edge());
      else
        when = $sformatf("edge %0d of rst_n", rst_n_edge());
      if (net_tx_valid)
        fail($sformatf("net_tx_valid high at %s", when));
      if ((net_tx_head || net_tx_class) && !tx_idle_reported) begin
        tx_idle_reported = 1'b1;
        fail($sformatf("net_tx_head %0b and net_tx_class %0b at %s", net_tx_head, net_tx_class, when));
      end
      if (net_rx_credit != 2'b00)
        fail($sformatf("net_rx_credit %02b at %s", net_rx_credit, when));
      if (dac0_valid)
        fail($sformatf("dac0_valid high at %s", when));
      if (dac1_valid)
        fail($sformatf("dac1_valid high at %s", when));
    end

  // Report the last edge of each rst_n with a transfer output active and the first edge
  // of its release with one active
  int  active_last_low;
  bit  active_reported;
  bit  outputs_active;

  assign outputs_active = net_tx_valid || net_tx_head || net_tx_class || net_rx_credit != 2'b00
                       || dac0_valid || dac1_valid;

  always @(posedge clk)
    if (!settled()) begin
      active_last_low = 0;
      active_reported = 1'b1;
    end else if (!rst_n) begin
      if (outputs_active)
        active_last_low = rst_n_edge();
      active_reported = 1'b0;
    end else if (!active_reported && (outputs_active || rst_n_edge() == 16)) begin
      string in_reset;
      string released;
      active_reported = 1'b1;
      if (active_last_low > 0)
        in_reset = $sformatf("last active at edge %0d of the reset", active_last_low);
      else
        in_reset = "not active during the reset";
      if (outputs_active)
        released = $sformatf("first active at edge %0d of the release", rst_n_edge());
      else
        released = "not active in the first 16 edges of the release";
      $display("[cycle %0d] rst_n: transfer outputs %s, %s", cycle, in_reset, released);
      active_last_low = 0;
    end

  // Drive a pattern on scan_in, which only a netlist with chains shifts
  always @(posedge clk)
    scan_in <= {scan_in[14:0], scan_in[15] ^ scan_in[13] ^ scan_in[12] ^ scan_in[10]};

  // Check that scan_out is 0 while test_mode is low
  bit scan_reported;

  always @(posedge clk)
    if (scan_out != 16'h0000 && !test_mode && !scan_reported) begin
      scan_reported = 1'b1;
      fail($sformatf("scan_out is %04h with test_mode low", scan_out));
    end

  // Check that no transfer starts while the chains shift, at both clk edges
  int shift_cycles;
  bit shift_reported;

  function automatic void check_shift_outputs(string when);
    if ((net_tx_valid || net_rx_credit != 2'b00 || dac0_valid || dac1_valid) && !shift_reported) begin
      shift_reported = 1'b1;
      fail($sformatf("scan_en is high %s with net_tx_valid %0b, net_rx_credit %02b, dac0_valid %0b, dac1_valid %0b",
                     when, net_tx_valid, net_rx_credit, dac0_valid, dac1_valid));
    end
  endfunction

  always @(posedge clk)
    if (scan_en) begin
      shift_cycles++;
      check_shift_outputs("at a rising clk edge");
    end

  always @(negedge clk)
    if (scan_en)
      check_shift_outputs("at a falling clk edge");

  // A core's DAC stream may be cut from its reset until shortly after it ends
  function automatic bit near_reset(int core);
    return !rst_n || core_high < 8 || array_low[core] > 0 || array_high[core] < 8;
  endfunction

  // ---------------------------------------------------------------------
  // Expected packets and DAC inputs
  // ---------------------------------------------------------------------

  logic [127:0] expect_value [EXPECT_FLITS];
  logic [127:0] expect_mask [EXPECT_FLITS];
  int           expect_flits;
  int           packet_first [EXPECT_PACKETS];
  int           packet_length [EXPECT_PACKETS];
  bit           packet_optional [EXPECT_PACKETS];
  bit           packet_unordered [EXPECT_PACKETS];
  bit           packet_class [EXPECT_PACKETS];
  bit           packet_done [EXPECT_PACKETS];
  int           packets_expected;
  int           packet_oldest;
  logic [127:0] next_mask;

  logic [1023:0] x_expect [2][X_MAX];
  bit            x_any [2][X_MAX];
  bit            x_optional [2][X_MAX];
  int            x_total [2];
  int            x_next [2];

  // Received packet being assembled
  logic [127:0] got_flit [8];
  int           got_count;
  int           got_length;
  bit           got_open;
  bit           got_class;

  function automatic bit same_stream(int index, logic [127:0] head, bit cls);
    logic [127:0] expected;
    expected = expect_value[packet_first[index]];
    if (packet_class[index] != cls)
      return 1'b0;
    if (expected[127:117] != head[127:117])
      return 1'b0;
    if (cls == 1'b0 && expected[109:106] != head[109:106])
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit packet_matches(int index);
    int first;
    if (packet_length[index] != got_count)
      return 1'b0;
    first = packet_first[index];
    for (int f = 0; f < got_count; f++)
      if (((got_flit[f] ^ expect_value[first + f]) & expect_mask[first + f]) != '0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void show_difference(int index);
    int first;
    first = packet_first[index];
    $display("  expected packet %0d, %0d flits; received %0d flits", index, packet_length[index], got_count);
    for (int f = 0; f < got_count || f < packet_length[index]; f++) begin
      if (f < packet_length[index])
        $display("  expected %032h mask %032h", expect_value[first + f], expect_mask[first + f]);
      if (f < got_count)
        $display("  received %032h", got_flit[f]);
    end
  endfunction

  int packets_received;
  int replies_received;
  int inputs_compared;

  // Match a complete packet from the tile against the oldest expected one of its stream
  function automatic void match_packet();
    int candidate;
    int found;
    candidate = -1;
    found = -1;
    packets_received++;
    if (got_class) begin
      replies_received++;
      show_status(got_flit[0], got_flit[1]);
    end
    for (int p = packet_oldest; p < packets_expected; p++)
      if (!packet_done[p] && same_stream(p, got_flit[0], got_class)) begin
        candidate = p;
        break;
      end
    if (candidate < 0) begin
      fail($sformatf("unexpected packet, header %032h", got_flit[0]));
      return;
    end
    if (!packet_unordered[candidate]) begin
      if (packet_matches(candidate))
        found = candidate;
    end else begin
      for (int p = candidate; p < packets_expected; p++)
        if (!packet_done[p] && packet_unordered[p] && same_stream(p, got_flit[0], got_class)
            && packet_matches(p)) begin
          found = p;
          break;
        end
    end
    if (found < 0) begin
      fail($sformatf("packet differs from the model, header %032h", got_flit[0]));
      if (errors <= 40)
        show_difference(candidate);
      packet_done[candidate] = 1'b1;
      return;
    end
    packet_done[found] = 1'b1;
    while (packet_oldest < packets_expected && packet_done[packet_oldest])
      packet_oldest++;
  endfunction

  function automatic void show_status(logic [127:0] head, logic [127:0] status);
    $display("[cycle %0d] status to tile %0d from tile %0d: running %0d %0d, code %0d %0d, pc %0d %0d, stray %0d %0d, cut %0d, overflow %0d, in use %0d",
             cycle, head[123:117], head[116:110], status[0], status[8], status[7:4], status[15:12],
             status[23:16], status[31:24], status[39:32], status[47:40], status[55:48], status[63:56],
             status[71:64]);
  endfunction

  function automatic int packets_missing();
    int missing;
    missing = 0;
    for (int p = packet_oldest; p < packets_expected; p++)
      if (!packet_done[p] && !packet_optional[p])
        missing++;
    return missing;
  endfunction

  function automatic int inputs_missing();
    int missing;
    missing = 0;
    for (int core = 0; core < 2; core++)
      for (int k = x_next[core]; k < x_total[core]; k++)
        if (!x_optional[core][k])
          missing++;
    return missing;
  endfunction

  function automatic void show_missing();
    for (int p = packet_oldest; p < packets_expected; p++)
      if (!packet_done[p] && !packet_optional[p]) begin
        $display("  first missing packet %0d, header %032h", p, expect_value[packet_first[p]]);
        break;
      end
    for (int core = 0; core < 2; core++)
      if (x_next[core] < x_total[core])
        $display("  core %0d: %0d of %0d MVMs seen", core, x_next[core], x_total[core]);
  endfunction

  // ---------------------------------------------------------------------
  // Link partner
  // ---------------------------------------------------------------------

  // Flits waiting for the link: {nocredit, head, flit}
  logic [129:0] data_queue [$];
  logic [129:0] config_queue [$];

  int  rx_credits [2];
  int  tx_credits [2];
  int  owed [2];
  bit  hold [2];
  bit  credit_driven [2];
  int  data_flits_sent;
  int  config_flits_sent;
  bit  grant_pending;
  bit  first_flit_pending;
  logic [127:0] junk_flit;

  // Drop what a reset of the port leaves half sent
  function automatic void partner_reset();
    data_queue.delete();
    config_queue.delete();
    rx_credits[0] = 0;
    rx_credits[1] = 0;
    tx_credits[0] = 0;
    tx_credits[1] = 0;
    owed[0] = 0;
    owed[1] = 0;
    credit_driven[0] = 1'b0;
    credit_driven[1] = 1'b0;
    got_open = 1'b0;
    got_count = 0;
    grant_pending = 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [129:0] entry;
    bit           sent;

    if (!rst_n) begin
      partner_reset();
      first_flit_pending = 1'b1;

      // Random flits, which the tile must ignore, on every edge from edge 3 of the reset
      junk_flit = {junk_flit[126:0], junk_flit[127] ^ junk_flit[90] ^ junk_flit[3]};
      net_rx_valid <= rst_n_edge() + 1 >= RESET_INPUT_EDGE;
      net_rx_head <= junk_flit[5];
      net_rx_class <= junk_flit[9];
      net_rx_flit <= junk_flit;
      net_tx_credit <= 2'b00;
    end else if (testing) begin

      // Hold the link idle in test mode; a reset follows before functional use
      net_rx_valid <= 1'b0;
      net_rx_head <= 1'b0;
      net_tx_credit <= 2'b00;
    end else begin

      // Credits that the tile returns
      for (int c = 0; c < 2; c++)
        if (net_rx_credit[c]) begin
          rx_credits[c]++;
          if (rx_credits[c] > (c == 0 ? TILE_DATA_CREDITS : TILE_CONFIG_CREDITS))
            fail($sformatf("tile returned more than %0d credits of class %0d",
                           c == 0 ? TILE_DATA_CREDITS : TILE_CONFIG_CREDITS, c));
        end

      // Credits that the tile saw at this edge
      for (int c = 0; c < 2; c++)
        if (credit_driven[c])
          tx_credits[c]++;

      // Head and class are 0 between flits
      if (!net_tx_valid && (net_tx_head || net_tx_class) && !tx_idle_reported) begin
        tx_idle_reported = 1'b1;
        fail($sformatf("net_tx_valid is low with net_tx_head %0b and net_tx_class %0b", net_tx_head,
                       net_tx_class));
      end

      // Flits from the tile
      if (net_tx_valid) begin
        int c;
        c = int'(net_tx_class);
        if (tx_credits[c] <= 0)
          fail($sformatf("tile sent a class %0d flit without credit", c));
        tx_credits[c]--;
        owed[c]++;
        if (net_tx_head) begin
          if (got_open)
            fail("tile started a packet inside another");
          got_open = 1'b1;
          got_class = net_tx_class;
          got_count = 1;
          got_flit[0] = net_tx_flit;
          got_length = 0;
          if (!net_tx_class && net_tx_flit[127:124] == 4'h0 && net_tx_flit[105:98] >= 1
              && net_tx_flit[105:98] <= 8)
            got_length = 1 + (int'(net_tx_flit[105:98]) + 1) / 2;
          else if (net_tx_class && net_tx_flit[127:124] == 4'h7)
            got_length = 2;
          else begin
            fail($sformatf("tile sent a header of kind %0d, class %0d, length %0d", net_tx_flit[127:124],
                           net_tx_class, net_tx_flit[105:98]));
            got_open = 1'b0;
          end
        end else if (!got_open) begin
          fail("tile sent a payload flit without a header");
        end else begin
          if (net_tx_class != got_class)
            fail("tile interleaved the classes inside a packet");
          got_flit[got_count] = net_tx_flit;
          got_count++;
        end
        if (got_open && got_count == got_length) begin
          got_open = 1'b0;
          match_packet();
        end
      end

      // Initial grant, once the tile is out of reset, then one credit a cycle each way
      if (grant_pending && core_high >= 4) begin
        owed[0] += PARTNER_DATA_CREDITS;
        owed[1] += PARTNER_CONFIG_CREDITS;
        grant_pending = 1'b0;
      end
      for (int c = 0; c < 2; c++) begin
        credit_driven[c] = owed[c] > 0 && !hold[c] && !grant_pending;
        if (credit_driven[c])
          owed[c]--;
      end
      net_tx_credit <= {credit_driven[1], credit_driven[0]};

      // Next flit to the tile: configuration first, so it can pass data
      sent = 1'b0;
      if (config_queue.size() > 0 && (rx_credits[1] > 0 || config_queue[0][129])) begin
        entry = config_queue.pop_front();
        rx_credits[1]--;
        config_flits_sent++;
        net_rx_class <= 1'b1;
        sent = 1'b1;
      end else if (data_queue.size() > 0 && (rx_credits[0] > 0 || data_queue[0][129])) begin
        entry = data_queue.pop_front();
        rx_credits[0]--;
        data_flits_sent++;
        net_rx_class <= 1'b0;
        sent = 1'b1;
      end
      if (sent && first_flit_pending) begin
        first_flit_pending = 1'b0;
        $display("[cycle %0d] first flit after rst_n, %0d cycles after its release", cycle, core_high);
      end
      net_rx_valid <= sent;
      net_rx_head <= sent && entry[128];
      net_rx_flit <= sent ? entry[127:0] : {4{32'hDEADBEEF}};
    end
  end

  // ---------------------------------------------------------------------
  // Array models
  // ---------------------------------------------------------------------

  logic [511:0] weights0 [128];
  logic [511:0] weights1 [128];

  // DAC side, on clk
  bit           dac_open [2];
  int           dac_beat [2];
  logic [127:0] plane_bits [2][8];
  bit           plane_ready [2][8];
  logic [7:0]   codes [2][8][64];
  int           mvm_starts [2];
  int           mvm_start_cycle [2][START_MAX];

  // ADC side, on adcN_clk
  bit           job_pending [2];
  bit           job_active [2];
  int           job_wait [2];
  int           job_latency [2];
  int           job_slot [2];
  int           job_slots [2];
  int           job_beat [2][40];
  bit           job_first [2][40];
  int           next_mode [2];
  int           next_param [2];
  int           stray_pending [2];
  bit           stray_first [2];
  int           after_reset [2];
  bit           after_reset_armed [2];
  int           beats_sent [2];
  logic [127:0] idle_code [2];

  function automatic int weight(int core, int row, int column);
    logic [7:0] value;
    value = core == 0 ? weights0[row][8 * column +: 8] : weights1[row][8 * column +: 8];
    return int'($signed(value));
  endfunction

  // Codes of one plane: clamp((sum of W[r][c] over set rows) >>> 3 + 128, 0, 255)
  function automatic void convert_plane(int core, int plane);
    int total;
    int code;
    for (int column = 0; column < 64; column++) begin
      total = 0;
      for (int row = 0; row < 128; row++)
        if (plane_bits[core][plane][row])
          total += weight(core, row, column);
      code = (total >>> 3) + 128;
      if (code < 0)
        code = 0;
      if (code > 255)
        code = 255;
      codes[core][plane][column] = 8'(code);
    end
    plane_ready[core][plane] = 1'b1;
  endfunction

  // Compare a complete DAC stream with the next expected input
  function automatic void check_input(int core);
    logic [1023:0] x;
    for (int row = 0; row < 128; row++)
      for (int plane = 0; plane < 8; plane++)
        x[8 * row + plane] = plane_bits[core][plane][row];
    if (x_next[core] >= x_total[core]) begin
      fail($sformatf("core %0d started an MVM that the model does not expect", core));
      return;
    end
    if (!x_any[core][x_next[core]])
      inputs_compared++;
    if (!x_any[core][x_next[core]] && x != x_expect[core][x_next[core]]) begin
      fail($sformatf("core %0d MVM %0d: DAC input differs from the model", core, x_next[core]));
      for (int k = 0; k < 8; k++)
        if (errors <= 40)
          $display("  bytes %0d..%0d expected %032h received %032h", 16 * k, 16 * k + 15,
                   x_expect[core][x_next[core]][128 * k +: 128], x[128 * k +: 128]);
    end
    x_next[core]++;
  endfunction

  // Beat order of the next job, with the fault asked for
  function automatic void plan_job(int core);
    int slots;
    slots = 0;
    job_latency[core] = ARRAY_LATENCY;
    for (int beat = 0; beat < 32; beat++) begin
      if (next_mode[core] == ARRAY_FIRST && beat == next_param[core]) begin
        job_beat[core][slots] = 0;
        job_first[core][slots] = 1'b1;
        slots++;
      end
      job_beat[core][slots] = (next_mode[core] == ARRAY_DROP && beat == next_param[core]) ? -1 : beat;
      job_first[core][slots] = beat == 0;
      slots++;
    end
    if (next_mode[core] == ARRAY_ADD) begin
      job_beat[core][slots] = 31;
      job_first[core][slots] = 1'b0;
      slots++;
    end
    if (next_mode[core] == ARRAY_LATE)
      job_latency[core] = next_param[core];
    job_slots[core] = slots;
    next_mode[core] = 0;
  endfunction

  // Set once the power-up reset has reached the DAC registers
  bit dac_reset_seen;
  bit dac_idle_reported [2];

  task automatic dac_step(int core, logic valid, logic first, logic [63:0] data);

    // Leave the port unjudged in test mode, and until a reset has cleared the chain data
    if (testing) begin
      dac_reset_seen = 1'b0;
      dac_open[core] = 1'b0;
      return;
    end

    // Check that idle DAC lines are 0 once a reset has acted, in reset and between streams
    if (outputs_in_reset())
      dac_reset_seen = 1'b1;
    if (dac_reset_seen && !valid && (first || data != '0) && !dac_idle_reported[core]) begin
      dac_idle_reported[core] = 1'b1;
      fail($sformatf("dac%0d_valid is low with dac%0d_first %0b and dac%0d_data %016h", core, core, first,
                     core, data));
    end

    // Leave the stream to the reset checks until the tile has left rst_n
    if (!rst_n || rst_n_edge() <= RELEASE_QUIET_EDGE) begin
      dac_open[core] = 1'b0;
      return;
    end

    if (valid) begin
      if (first) begin
        if (dac_open[core] && !near_reset(core))
          fail($sformatf("dac%0d_first inside a DAC stream", core));
        dac_open[core] = 1'b1;
        dac_beat[core] = 0;
        for (int plane = 0; plane < 8; plane++)
          plane_ready[core][plane] = 1'b0;
        if (mvm_starts[core] < START_MAX)
          mvm_start_cycle[core][mvm_starts[core]] = cycle;
        mvm_starts[core]++;

        // A new stream replaces whatever the array was still returning
        job_active[core] = 1'b0;
        job_pending[core] = 1'b0;
      end else if (!dac_open[core]) begin
        if (!near_reset(core))
          fail($sformatf("dac%0d_valid outside a DAC stream", core));
        return;
      end
      plane_bits[core][dac_beat[core] / 2][64 * (dac_beat[core] % 2) +: 64] = data;
      if (dac_beat[core] % 2 == 1)
        convert_plane(core, dac_beat[core] / 2);
      if (dac_beat[core] == 1) begin
        plan_job(core);
        job_pending[core] = 1'b1;
        job_wait[core] = 0;
      end
      dac_beat[core]++;
      if (dac_beat[core] == 16) begin
        dac_open[core] = 1'b0;
        check_input(core);
      end
    end else if (dac_open[core]) begin
      if (!near_reset(core))
        fail($sformatf("dac%0d stream stopped after %0d beats", core, dac_beat[core]));
      dac_open[core] = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    dac_step(0, dac0_valid, dac0_first, dac0_data);
    dac_step(1, dac1_valid, dac1_first, dac1_data);
  end

  // One array cycle: the next beat of the job, or a stray beat when idle
  task automatic adc_step(int core, bit released, bit in_reset, output logic valid, output logic first,
                          output logic [127:0] code);
    int beat;
    valid = 1'b0;
    first = 1'b0;
    idle_code[core] = {idle_code[core][126:0], idle_code[core][127] ^ idle_code[core][100]};
    code = idle_code[core];

    if (after_reset_armed[core] && released) begin
      after_reset_armed[core] = 1'b0;
      valid = 1'b1;
      beats_sent[core]++;
      $display("[cycle %0d] array %0d: beat in the first array cycle after the reset", cycle, core);
      return;
    end
    if (job_pending[core]) begin
      job_wait[core]++;
      if (job_wait[core] >= job_latency[core]) begin
        job_pending[core] = 1'b0;
        job_active[core] = 1'b1;
        job_slot[core] = 0;
      end
    end
    if (job_active[core]) begin
      beat = job_beat[core][job_slot[core]];
      if (beat >= 0) begin
        if (!plane_ready[core][beat / 4]) begin
          job_active[core] = 1'b0;
          return;
        end
        valid = 1'b1;
        first = job_first[core][job_slot[core]];
        for (int k = 0; k < 16; k++)
          code[8 * k +: 8] = codes[core][beat / 4][16 * (beat % 4) + k];
        beats_sent[core]++;
      end
      job_slot[core]++;
      if (job_slot[core] == job_slots[core])
        job_active[core] = 1'b0;
    end else if (!job_pending[core] && stray_pending[core] > 0) begin
      stray_pending[core]--;
      valid = 1'b1;
      first = stray_first[core] && stray_pending[core] == 0;
      beats_sent[core]++;
    end

    // Random beats while a reset of this array interface is low, which the tile drops
    if (!valid && in_reset) begin
      valid = 1'b1;
      first = idle_code[core][7];
    end
  endtask

  // Reset pins as the array saw them at its previous cycle
  bit low_before_rst_n [2];
  bit low_before_array_reset [2];

  // The first array cycle after the release of the pin that the script chose
  function automatic bit released(int core);
    if (after_reset[core] == 0)
      return rst_n && low_before_rst_n[core];
    return (core == 0 ? rst_adc0_n : rst_adc1_n) && low_before_array_reset[core];
  endfunction

  always @(posedge adc0_clk) begin
    logic valid;
    logic first;
    logic [127:0] code;
    adc_step(0, released(0), !rst_n || !rst_adc0_n, valid, first, code);
    low_before_rst_n[0] = !rst_n;
    low_before_array_reset[0] = !rst_adc0_n;
    adc0_valid <= valid;
    adc0_first <= first;
    adc0_code <= code;
  end

  always @(posedge adc1_clk) begin
    logic valid;
    logic first;
    logic [127:0] code;
    adc_step(1, released(1), !rst_n || !rst_adc1_n, valid, first, code);
    low_before_rst_n[1] = !rst_n;
    low_before_array_reset[1] = !rst_adc1_n;
    adc1_valid <= valid;
    adc1_first <= first;
    adc1_code <= code;
  end

  // ---------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------

  logic [191:0] script [SCRIPT_MAX];
  string        test_name;
  int           watchdog_cycles;

  // Counters at the last OP_MARK
  int mark_starts [2];
  int mark_packets;
  int mark_replies;
  int mark_data_flits;
  int mark_config_flits;
  int mark_beats [2];

  function automatic int event_count(int kind, int core);
    case (kind)
      0: return mvm_starts[core] - mark_starts[core];
      1: return packets_received - mark_packets;
      2: return data_flits_sent - mark_data_flits;
      3: return config_flits_sent - mark_config_flits;
      4: return replies_received - mark_replies;
      5: return beats_sent[core] - mark_beats[core];
      default: return -1;
    endcase
  endfunction

  function automatic void add_expect(logic [23:0] flags, logic [127:0] value);
    if (expect_flits >= EXPECT_FLITS || (flags[0] && packets_expected >= EXPECT_PACKETS)) begin
      fail("script expects more packets than the bench holds");
      return;
    end
    if (flags[0]) begin
      packet_first[packets_expected] = expect_flits;
      packet_length[packets_expected] = 0;
      packet_optional[packets_expected] = flags[1];
      packet_unordered[packets_expected] = flags[2];
      packet_class[packets_expected] = flags[4];
      packet_done[packets_expected] = 1'b0;
      packets_expected++;
    end
    expect_value[expect_flits] = value;
    expect_mask[expect_flits] = next_mask;
    next_mask = '1;
    expect_flits++;
    packet_length[packets_expected - 1]++;
  endfunction

  function automatic void add_input(logic [23:0] flags, logic [127:0] value);
    int core;
    int chunk;
    core = int'(flags[0]);
    chunk = int'(flags[3:1]);
    if (x_total[core] >= X_MAX) begin
      fail("script expects more MVMs than the bench holds");
      return;
    end
    x_expect[core][x_total[core]][128 * chunk +: 128] = value;
    x_any[core][x_total[core]] = flags[5];
    x_optional[core][x_total[core]] = flags[4];
    if (chunk == 7)
      x_total[core]++;
  endfunction

  function automatic void drop_optional();
    for (int p = packet_oldest; p < packets_expected; p++)
      if (!packet_done[p] && packet_optional[p])
        packet_done[p] = 1'b1;
    while (packet_oldest < packets_expected && packet_done[packet_oldest])
      packet_oldest++;
    for (int core = 0; core < 2; core++)
      while (x_next[core] < x_total[core] && x_optional[core][x_next[core]])
        x_next[core]++;
  endfunction

  task automatic apply_reset(int which, int cycles);
    if (which == 0) begin
      #(0.3ns);
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #(0.4ns);
      rst_n = 1'b1;
    end else if (which == 1) begin
      #(0.3ns);
      rst_adc0_n = 1'b0;
      repeat (cycles) @(posedge adc0_clk);
      #(0.4ns);
      rst_adc0_n = 1'b1;
    end else begin
      #(0.3ns);
      rst_adc1_n = 1'b0;
      repeat (cycles) @(posedge adc1_clk);
      #(0.4ns);
      rst_adc1_n = 1'b1;
    end
  endtask

  task automatic set_clock_periods(real core_ns, real array0_ns, real array1_ns);
    period_ns = core_ns;
    adc_period_ns[0] = array0_ns;
    adc_period_ns[1] = array1_ns;
  endtask

  // Shift the chains, with one capture cycle if asked and every clock at 10 ns if asked,
  // then return to functional mode as the specification orders it: resets asserted, test
  // controls cleared, functional clocks, resets released
  task automatic shift_chains(int cycles, int capture, bit slow);
    if (slow)
      $display("[cycle %0d] shift mode for %0d cycles with the resets high, every clock at 10 ns", cycle, cycles);
    else
      $display("[cycle %0d] shift mode for %0d cycles with the resets high", cycle, cycles);
    #(0.3ns);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(0.1ns);
    check_shift_outputs("just after it rose");
    if (slow)
      set_clock_periods(SHIFT_PERIOD_NS, SHIFT_PERIOD_NS, SHIFT_PERIOD_NS);
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      if (capture > 0 && k == capture) begin
        #(0.3ns);
        scan_en = 1'b0;
        $display("[cycle %0d] capture cycle", cycle);
        @(posedge clk);
        #(0.3ns);
        scan_en = 1'b1;
      end
    end

    // The synchronizers sample the pins in every mode, so each must see its pin low at two
    // edges of its clock before test_mode falls and they take over the resets again
    #(0.3ns);
    rst_n = 1'b0;
    rst_adc0_n = 1'b0;
    rst_adc1_n = 1'b0;
    $display("[cycle %0d] resets asserted in shift mode", cycle);
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge adc0_clk);
      repeat (2) @(posedge adc1_clk);
    join
    @(posedge clk);
    #(0.3ns);
    scan_en = 1'b0;
    test_mode = 1'b0;
    if (slow)
      set_clock_periods(functional_period_ns, functional_adc_period_ns[0], functional_adc_period_ns[1]);
    $display("[cycle %0d] functional mode, resets asserted", cycle);
    repeat (12) @(posedge clk);
    #(0.4ns);
    rst_n = 1'b1;
    rst_adc0_n = 1'b1;
    rst_adc1_n = 1'b1;
    $display("[cycle %0d] resets released", cycle);
  endtask

  // Check the difference of two spans between MVM starts of one core, counted from the
  // last mark: (start j - start i) - (start l - start k), with k = l for a single span
  task automatic span(logic [23:0] flags, logic [31:0] range, logic [127:0] limits);
    int core;
    int index [4];
    int value;
    core = int'(flags[0]);
    for (int n = 0; n < 4; n++) begin
      index[n] = mark_starts[core] + int'(range[8 * n +: 8]);
      if (index[n] >= mvm_starts[core] || index[n] >= START_MAX) begin
        fail($sformatf("core %0d: %0d MVMs seen, too few for span %0d to %0d less %0d to %0d", core,
                       mvm_starts[core] - mark_starts[core], range[7:0], range[15:8], range[23:16],
                       range[31:24]));
        return;
      end
    end
    value = (mvm_start_cycle[core][index[1]] - mvm_start_cycle[core][index[0]])
          - (mvm_start_cycle[core][index[3]] - mvm_start_cycle[core][index[2]]);
    $display("[cycle %0d] core %0d: %0d cycles (MVM starts %0d to %0d less %0d to %0d), required %0d to %0d",
             cycle, core, value, range[7:0], range[15:8], range[23:16], range[31:24], int'(limits[31:0]),
             int'(limits[63:32]));
    if (value < int'(limits[31:0]) || value > int'(limits[63:32]))
      fail($sformatf("core %0d: %0d cycles between MVM starts %0d to %0d less %0d to %0d, required %0d to %0d",
                     core, value, range[7:0], range[15:8], range[23:16], range[31:24], int'(limits[31:0]),
                     int'(limits[63:32])));
  endtask

  task automatic figure(logic [23:0] flags, logic [31:0] range, logic [31:0] limit);
    int core;
    int first;
    int last;
    real mean;
    core = int'(flags[0]);
    first = mark_starts[core] + int'(range[15:0]);
    last = mark_starts[core] + int'(range[31:16]);
    if (last >= mvm_starts[core] || last >= START_MAX || last <= first) begin
      fail($sformatf("core %0d: %0d MVMs seen, too few to measure MVMs %0d to %0d", core,
                     mvm_starts[core] - mark_starts[core], range[15:0], range[31:16]));
      return;
    end
    mean = real'(mvm_start_cycle[core][last] - mvm_start_cycle[core][first]) / real'(last - first);
    if (flags[8])
      $display("FIGURE mvm_cycles %0.2f", mean);
    else
      $display("core %0d: %0.2f cycles between MVM starts over %0d MVMs", core, mean, last - first + 1);
    if (flags[9] && mean > real'(limit))
      fail($sformatf("core %0d: %0.2f cycles between MVM starts, above %0d", core, mean, limit));
  endtask

  task automatic run_script(int start);
    int          line;
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [127:0] d;
    string       text;
    int          waited;
    bit          stop;

    line = start;
    stop = 1'b0;
    text = "";
    while (!stop) begin
      if (line >= SCRIPT_MAX) begin
        fail("script has no end record");
        return;
      end
      {op, a, b, d} = script[line];
      line++;
      case (op)
        OP_INFO: begin
          text = {text, text_of(d)};
          if (!a[0]) begin
            $display("[cycle %0d] %s", cycle, text);
            text = "";
          end
        end
        OP_FLIT: begin
          if (a[0])
            config_queue.push_back({a[2], a[1], d});
          else
            data_queue.push_back({a[2], a[1], d});
        end
        OP_MASK:
          next_mask = d;
        OP_EXPECT:
          add_expect(a, d);
        OP_EXPECT_X:
          add_input(a, d);
        OP_WAIT:
          repeat (b) @(posedge clk);
        OP_WAIT_DONE: begin
          waited = 0;
          while (data_queue.size() > 0 || config_queue.size() > 0 || packets_missing() > 0
                 || inputs_missing() > 0) begin
            @(posedge clk);
            waited++;
            if (waited > int'(b)) begin
              fail($sformatf("timed out after %0d cycles: %0d packets and %0d MVMs missing, %0d data and %0d configuration flits unsent",
                             b, packets_missing(), inputs_missing(), data_queue.size(), config_queue.size()));
              show_missing();
              return;
            end
          end
          $display("[cycle %0d] phase complete", cycle);
        end
        OP_RESET: begin
          $display("[cycle %0d] %s low for %0d cycles", cycle, a == 0 ? "rst_n" : a == 1 ? "rst_adc0_n" : "rst_adc1_n", b);
          apply_reset(int'(a), int'(b));
        end
        OP_ARRAY: begin
          int core;
          int mode;
          string what;
          core = int'(a[1:0]);
          mode = int'(a[15:8]);
          case (mode)
            ARRAY_DROP: what = $sformatf("the next MVM drops beat %0d", b);
            ARRAY_FIRST: what = $sformatf("the next MVM has a first-marked beat before beat %0d", b);
            ARRAY_ADD: what = "the next MVM has a 33rd beat";
            ARRAY_LATE: what = $sformatf("the next MVM starts %0d array cycles late", b);
            ARRAY_STRAY: what = $sformatf("%0d stray beats", b);
            ARRAY_STRAY_FIRST: what = $sformatf("%0d first-marked stray beats", b);
            default: what = "one beat is to follow the next release of the reset";
          endcase
          $display("[cycle %0d] array %0d: %s", cycle, core, what);
          if (mode == ARRAY_STRAY || mode == ARRAY_STRAY_FIRST) begin
            stray_pending[core] += int'(b);
            stray_first[core] = mode == ARRAY_STRAY_FIRST;
          end else if (mode == ARRAY_AFTER_RESET) begin
            after_reset[core] = int'(b);
            after_reset_armed[core] = 1'b1;
          end else begin
            next_mode[core] = mode;
            next_param[core] = int'(b);
          end
        end
        OP_WAIT_EVENT: begin
          waited = 0;
          while (event_count(int'(a[3:0]), int'(a[7:4])) < int'(b)) begin
            @(posedge clk);
            waited++;
            if (waited > EVENT_TIMEOUT) begin
              fail($sformatf("timed out waiting for event %0d of core %0d to reach %0d", a[3:0], a[7:4], b));
              return;
            end
          end
        end
        OP_MARK: begin
          mark_starts = mvm_starts;
          mark_packets = packets_received;
          mark_replies = replies_received;
          mark_data_flits = data_flits_sent;
          mark_config_flits = config_flits_sent;
          mark_beats = beats_sent;
        end
        OP_PARTNER:
          hold[a[0]] = b[0];
        OP_CHECK_CREDITS: begin
          if (rx_credits[a[0]] < int'(b) || rx_credits[a[0]] > int'(d[31:0]))
            fail($sformatf("tile has given %0d credits of class %0d, expected %0d to %0d",
                           rx_credits[a[0]], a[0], int'(b), int'(d[31:0])));
        end
        OP_CHECK_PACKETS: begin
          if (packets_received - mark_packets != int'(b))
            fail($sformatf("%0d packets received since the mark, expected %0d", packets_received - mark_packets, b));
        end
        OP_FIGURE:
          figure(a, b, d[31:0]);
        OP_SPAN:
          span(a, b, d);
        OP_SHIFT:
          shift_chains(int'(b), int'(a[15:0]), a[16]);
        OP_DROP_OPTIONAL:
          drop_optional();
        OP_END:
          stop = 1'b1;
        default: begin
          fail($sformatf("script line %0d has unknown operation %02h", line, op));
          return;
        end
      endcase
    end
  endtask

  // ---------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------

  initial begin
    int    file;
    string path;

    // Initialize every bench variable before the first edge
    cycle = 0;
    errors = 0;
    first_error = "";
    finished = 1'b0;
    scan_reported = 1'b0;
    shift_reported = 1'b0;
    tx_idle_reported = 1'b0;
    rst_n_acted = 1'b0;
    active_last_low = 0;
    active_reported = 1'b1;
    shift_cycles = 0;
    functional_cycles = 0;
    scan_in = 16'hACE1;
    dac_reset_seen = 1'b0;
    dac_idle_reported = '{1'b0, 1'b0};
    core_low = 0;
    core_high = 0;
    array_low = '{0, 0};
    array_high = '{0, 0};
    expect_flits = 0;
    packets_expected = 0;
    packet_oldest = 0;
    next_mask = '1;
    x_total = '{0, 0};
    x_next = '{0, 0};
    got_count = 0;
    got_length = 0;
    got_open = 1'b0;
    got_class = 1'b0;
    packets_received = 0;
    replies_received = 0;
    inputs_compared = 0;
    rx_credits = '{0, 0};
    tx_credits = '{0, 0};
    owed = '{0, 0};
    hold = '{1'b0, 1'b0};
    credit_driven = '{1'b0, 1'b0};
    data_flits_sent = 0;
    config_flits_sent = 0;
    grant_pending = 1'b1;
    first_flit_pending = 1'b0;
    junk_flit = {4{32'h9E37_79B9}};
    dac_open = '{1'b0, 1'b0};
    dac_beat = '{0, 0};
    mvm_starts = '{0, 0};
    job_pending = '{1'b0, 1'b0};
    job_active = '{1'b0, 1'b0};
    job_wait = '{0, 0};
    job_latency = '{ARRAY_LATENCY, ARRAY_LATENCY};
    job_slot = '{0, 0};
    job_slots = '{0, 0};
    next_mode = '{0, 0};
    next_param = '{0, 0};
    stray_pending = '{0, 0};
    stray_first = '{1'b0, 1'b0};
    after_reset = '{0, 0};
    after_reset_armed = '{1'b0, 1'b0};
    beats_sent = '{0, 0};
    idle_code[0] = {4{32'h5A3C_96E1}};
    idle_code[1] = {4{32'hC3A5_0F69}};
    low_before_rst_n = '{1'b1, 1'b1};
    low_before_array_reset = '{1'b1, 1'b1};
    mark_starts = '{0, 0};
    mark_beats = '{0, 0};
    mark_packets = 0;
    mark_replies = 0;
    mark_data_flits = 0;
    mark_config_flits = 0;
    for (int line = 0; line < SCRIPT_MAX; line++)
      script[line] = '0;
    for (int core = 0; core < 2; core++)
      for (int plane = 0; plane < 8; plane++) begin
        plane_bits[core][plane] = '0;
        plane_ready[core][plane] = 1'b0;
      end
    test_mode = 1'b0;
    scan_en = 1'b0;
    net_rx_valid = 1'b0;
    net_rx_head = 1'b0;
    net_rx_class = 1'b0;
    net_rx_flit = '0;
    net_tx_credit = 2'b00;
    adc0_valid = 1'b0;
    adc0_first = 1'b0;
    adc0_code = '0;
    adc1_valid = 1'b0;
    adc1_first = 1'b0;
    adc1_code = '0;

    // Power-up: every reset pin low for 8 cycles of the slowest clock
    rst_n = 1'b0;
    rst_adc0_n = 1'b0;
    rst_adc1_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    path = {"tests/cases/", test_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $fclose(file);
    $readmemh(path, script);
    $readmemh("tests/cases/weights0.hex", weights0);
    $readmemh("tests/cases/weights1.hex", weights1);
    if (script[0][191:184] != OP_HEADER || text_of(script[0][127:0]) != test_name) begin
      fail($sformatf("%s does not start with the header of %s", path, test_name));
      finish_run();
    end
    watchdog_cycles = int'(script[0][159:128]);
    $display("[cycle 0] test %s, clk %0.3f ns, array clocks %0.3f and %0.3f ns", test_name, period_ns,
             adc_period_ns[0], adc_period_ns[1]);

    // Leave shift mode as the specification orders it: resets held, then the test controls cleared
    if (script[0][160]) begin
      test_mode = 1'b1;
      scan_en = 1'b1;
      $display("[cycle %0d] shift mode with every reset asserted", cycle);
      #(10ns);
      test_mode = 1'b0;
      scan_en = 1'b0;
      $display("[cycle %0d] functional mode, resets still asserted", cycle);
      #(10ns);
    end else begin
      #(20ns);
    end
    #(0.2ns);
    rst_n = 1'b1;
    rst_adc0_n = 1'b1;
    rst_adc1_n = 1'b1;
    repeat (4) @(posedge clk);

    run_script(1);
    if (errors == 0) begin
      if (packets_missing() > 0 || inputs_missing() > 0) begin
        fail("the script ended with expected packets or MVMs not seen");
        show_missing();
      end
      if (got_open)
        fail("the tile left a packet unfinished");
    end
    $display("[cycle %0d] end of %s: %0d packets and %0d DAC inputs compared with the model, %0d shift cycles checked",
             cycle, test_name, packets_received, inputs_compared, shift_cycles);
    finish_run();
  end

  // Watchdog, from the script or at two million cycles
  always @(posedge clk)
    if (!finished && (cycle > 2000000 || (watchdog_cycles > 0 && cycle > watchdog_cycles))) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      finish_run();
    end

endmodule
