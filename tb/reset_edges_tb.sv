// Reset synchronizer edges testbench

`timescale 1ps / 1ps

module reset_edges_watch #(
  parameter string NET = "",
  parameter string PIN = "",
  parameter string CLOCK = ""
) (
  input logic clock,
  input logic pin,
  input logic net,
  input logic armed
);

  // The synchronizer takes two edges; the third is margin
  localparam int FOLLOW_EDGES = 3;

  longint rise_time = -1;
  int     edges_since_pin = 0;
  int     pin_falls = 0;
  int     pin_rises = 0;
  int     net_falls = 0;
  int     net_rises = 0;
  int     failures = 0;

  // Note each rising edge
  always @(posedge clock) begin
    rise_time = $time;
    edges_since_pin++;
  end

  // Count pin changes
  always @(pin) begin
    edges_since_pin = 0;
    if (armed) begin
      if (pin) pin_rises++;
      else pin_falls++;
    end
  end

  // Check each change of the net against its clock
  always @(net) begin
    if (armed) begin
      if (net) net_rises++;
      else net_falls++;
      if ($time != rise_time) begin
        failures++;
        $display("RESET EDGES FAIL: %s %s at %0t ps, not on an edge of %s (last rise at %0t ps)",
                 NET, net ? "released" : "asserted", $time, CLOCK, rise_time);
      end else begin
        $display("%0t ps: %s %s on %s edge %0d after %s", $time, NET, net ? "released" : "asserted",
                 CLOCK, edges_since_pin, PIN);
      end
    end
  end

  // Expect the net to follow each pin change
  initial forever begin
    logic   level;
    longint since;
    int     edges;

    @(pin);
    if (!armed) continue;
    level = pin;
    since = $time;
    edges = 0;
    while (net !== level && edges < FOLLOW_EDGES && pin === level) begin
      @(posedge clock);
      @(negedge clock);
      edges++;
    end

    if (pin !== level) begin
      failures++;
      $display("RESET EDGES FAIL: %s changed again at %0t ps, before %s followed", PIN, $time, NET);
    end else if (net !== level) begin
      failures++;
      $display("RESET EDGES FAIL: %s not %s within %0d %s edges of %s at %0t ps", NET,
               level ? "released" : "asserted", FOLLOW_EDGES, CLOCK, PIN, since);
    end
  end

endmodule

module reset_edges_tb;

  localparam int CLK_HALF = 625;
  localparam int ADC_HALF = 1250;
  localparam int ADC0_PHASE = 310;
  localparam int ADC1_PHASE = 1730;

  // Pin changes keep this far from every clock edge
  localparam int EDGE_MARGIN = 50;

  // Four cycles of the ADC clocks, the slowest that each pin feeds
  localparam int MIN_HOLD = 4 * 2 * ADC_HALF;
  localparam int SETTLE = 10_000;
  localparam longint WATCHDOG = 5_000_000;

  localparam int PIN_CORE = 0;
  localparam int PIN_ADC0 = 1;
  localparam int PIN_ADC1 = 2;
  localparam int NONE = -1;

  // Clocks at fixed, different phases
  logic clk = 1'b0;
  logic adc0_clk = 1'b0;
  logic adc1_clk = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(ADC0_PHASE);
    forever begin
      adc0_clk = ~adc0_clk;
      #(ADC_HALF);
    end
  end

  initial begin
    #(ADC1_PHASE);
    forever begin
      adc1_clk = ~adc1_clk;
      #(ADC_HALF);
    end
  end

  // Reset pins, asserted from power-up
  logic rst_n = 1'b0;
  logic rst_adc0_n = 1'b0;
  logic rst_adc1_n = 1'b0;

  // Sources of the ADC synchronizers, set with each pin change. A continuous AND of the
  // pins is not used: Verilator 5.046 raised its change only at the next clock edge when
  // both pins changed in the same time step.
  logic adc0_source_n = 1'b0;
  logic adc1_source_n = 1'b0;

  logic [1:0]   net_rx_credit;
  logic         net_tx_valid;
  logic         net_tx_head;
  logic         net_tx_class;
  logic [127:0] net_tx_flit;
  logic         dac0_valid;
  logic         dac0_first;
  logic [63:0]  dac0_data;
  logic         dac1_valid;
  logic         dac1_first;
  logic [63:0]  dac1_data;
  logic [15:0]  scan_out;

  // Tile in func mode with every other input idle
  huasco_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .net_rx_valid  (1'b0),
    .net_rx_head   (1'b0),
    .net_rx_class  (1'b0),
    .net_rx_flit   ('0),
    .net_rx_credit (net_rx_credit),
    .net_tx_valid  (net_tx_valid),
    .net_tx_head   (net_tx_head),
    .net_tx_class  (net_tx_class),
    .net_tx_flit   (net_tx_flit),
    .net_tx_credit (2'b00),
    .dac0_valid    (dac0_valid),
    .dac0_first    (dac0_first),
    .dac0_data     (dac0_data),
    .adc0_clk      (adc0_clk),
    .rst_adc0_n    (rst_adc0_n),
    .adc0_valid    (1'b0),
    .adc0_first    (1'b0),
    .adc0_code     ('0),
    .dac1_valid    (dac1_valid),
    .dac1_first    (dac1_first),
    .dac1_data     (dac1_data),
    .adc1_clk      (adc1_clk),
    .rst_adc1_n    (rst_adc1_n),
    .adc1_valid    (1'b0),
    .adc1_first    (1'b0),
    .adc1_code     ('0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Watch every reset that the logic sees
  logic armed = 1'b0;

  reset_edges_watch #(.NET("core_rst_n"), .PIN("rst_n"), .CLOCK("clk")) watch_core (
    .clock (clk),
    .pin   (rst_n),
    .net   (dut.core_rst_n),
    .armed (armed)
  );

  reset_edges_watch #(.NET("array_rst_n[0]"), .PIN("rst_adc0_n"), .CLOCK("clk")) watch_array0 (
    .clock (clk),
    .pin   (rst_adc0_n),
    .net   (dut.array_rst_n[0]),
    .armed (armed)
  );

  reset_edges_watch #(.NET("array_rst_n[1]"), .PIN("rst_adc1_n"), .CLOCK("clk")) watch_array1 (
    .clock (clk),
    .pin   (rst_adc1_n),
    .net   (dut.array_rst_n[1]),
    .armed (armed)
  );

  reset_edges_watch #(.NET("adc_rst_n[0]"), .PIN("rst_adc0_n & rst_n"), .CLOCK("adc0_clk")) watch_adc0 (
    .clock (adc0_clk),
    .pin   (adc0_source_n),
    .net   (dut.adc_rst_n[0]),
    .armed (armed)
  );

  reset_edges_watch #(.NET("adc_rst_n[1]"), .PIN("rst_adc1_n & rst_n"), .CLOCK("adc1_clk")) watch_adc1 (
    .clock (adc1_clk),
    .pin   (adc1_source_n),
    .net   (dut.adc_rst_n[1]),
    .armed (armed)
  );

  int stimulus_failures = 0;

  function automatic int edge_distance(longint at, int phase, int half);
    longint offset;
    offset = (at - phase) % half;
    if (offset < 0) offset += half;
    return int'(offset < half - offset ? offset : half - offset);
  endfunction

  // Change one pin, away from every clock edge
  task automatic drive(int pin, logic level);
    int    distance;
    string name;

    distance = edge_distance($time, 0, CLK_HALF);
    if (edge_distance($time, ADC0_PHASE, ADC_HALF) < distance)
      distance = edge_distance($time, ADC0_PHASE, ADC_HALF);
    if (edge_distance($time, ADC1_PHASE, ADC_HALF) < distance)
      distance = edge_distance($time, ADC1_PHASE, ADC_HALF);

    case (pin)
      PIN_CORE: begin name = "rst_n";      rst_n = level;      end
      PIN_ADC0: begin name = "rst_adc0_n"; rst_adc0_n = level; end
      default:  begin name = "rst_adc1_n"; rst_adc1_n = level; end
    endcase
    adc0_source_n = rst_adc0_n & rst_n;
    adc1_source_n = rst_adc1_n & rst_n;

    if (distance < EDGE_MARGIN) begin
      stimulus_failures++;
      $display("RESET EDGES FAIL: stimulus drove %s at %0t ps, %0d ps from a clock edge", name, $time,
               distance);
    end else begin
      $display("%0t ps: pin %s %s, %0d ps from the nearest clock edge", $time, name,
               level ? "released" : "asserted", distance);
    end
  endtask

  // Run one step, each pin pulsed or left released, then let every reset settle. The
  // changes are put in time order and driven from one process, since Verilator 5.046
  // fails to compile a fork inside these tasks.
  task automatic step(string title, int core_assert, int core_release, int adc0_assert, int adc0_release,
                      int adc1_assert, int adc1_release);
    int   assert_at [3];
    int   release_at [3];
    int   change_at [6];
    int   change_pin [6];
    logic change_level [6];
    int   count;
    int   now;

    $display("%0t ps: step %s", $time, title);
    assert_at = '{core_assert, adc0_assert, adc1_assert};
    release_at = '{core_release, adc0_release, adc1_release};

    // List the changes
    count = 0;
    for (int pin = 0; pin < 3; pin++) begin
      if (assert_at[pin] == NONE) continue;
      if (release_at[pin] - assert_at[pin] < MIN_HOLD) begin
        stimulus_failures++;
        $display("RESET EDGES FAIL: stimulus holds pin %0d for %0d ps only", pin,
                 release_at[pin] - assert_at[pin]);
      end
      change_at[count] = assert_at[pin];
      change_pin[count] = pin;
      change_level[count] = 1'b0;
      count++;
      change_at[count] = release_at[pin];
      change_pin[count] = pin;
      change_level[count] = 1'b1;
      count++;
    end

    // Sort them by time
    for (int i = 1; i < count; i++) begin
      for (int j = i; j > 0 && change_at[j] < change_at[j - 1]; j--) begin
        {change_at[j], change_at[j - 1]} = {change_at[j - 1], change_at[j]};
        {change_pin[j], change_pin[j - 1]} = {change_pin[j - 1], change_pin[j]};
        {change_level[j], change_level[j - 1]} = {change_level[j - 1], change_level[j]};
      end
    end

    // Drive them
    now = 0;
    for (int i = 0; i < count; i++) begin
      #(change_at[i] - now);
      now = change_at[i];
      drive(change_pin[i], change_level[i]);
    end
    #(SETTLE);
  endtask

  // Run every step from a clk edge of the given direction
  task automatic run_steps(logic rising);
    string title;
    title = rising ? "from a rising clk edge" : "from a falling clk edge";

    if (rising) @(posedge clk); else @(negedge clk);
    step({"rst_n alone, ", title}, 97, 11_173, NONE, NONE, NONE, NONE);

    if (rising) @(posedge clk); else @(negedge clk);
    step({"rst_adc0_n alone, ", title}, NONE, NONE, 173, 12_412, NONE, NONE);

    if (rising) @(posedge clk); else @(negedge clk);
    step({"rst_adc1_n alone, ", title}, NONE, NONE, NONE, NONE, 389, 10_566);

    if (rising) @(posedge clk); else @(negedge clk);
    step({"all three staggered, ", title}, 241, 14_150, 1_412, 12_100, 2_566, 16_389);

    if (rising) @(posedge clk); else @(negedge clk);
    step({"both ADC pins together, ", title}, NONE, NONE, 547, 11_191, 547, 13_350);

    if (rising) @(posedge clk); else @(negedge clk);
    step({"rst_n inside rst_adc1_n, ", title}, 3_525, 14_150, NONE, NONE, 121, 19_547);

    if (rising) @(posedge clk); else @(negedge clk);
    step({"rst_n alone again, ", title}, 412, 10_537, NONE, NONE, NONE, NONE);

    if (rising) @(posedge clk); else @(negedge clk);
    step({"rst_adc0_n inside rst_n, ", title}, 5_241, 17_566, 97, 10_173, NONE, NONE);

    if (rising) @(posedge clk); else @(negedge clk);
    step({"rst_n and rst_adc0_n together, ", title}, 233, 10_233, 233, 10_233, NONE, NONE);
  endtask

  // Compare the counts of one watch at the end
  task automatic check_counts(string net, int pin_falls, int pin_rises, int net_falls, int net_rises,
                              logic level, inout int failures);
    $display("%s: pin asserted %0d, released %0d; net asserted %0d, released %0d", net, pin_falls, pin_rises,
             net_falls, net_rises);
    if (net_falls != pin_falls || net_rises != pin_rises || pin_falls == 0) begin
      failures++;
      $display("RESET EDGES FAIL: %s counts differ from its pin at %0t ps", net, $time);
    end
    if (level !== 1'b1) begin
      failures++;
      $display("RESET EDGES FAIL: %s still %b at the end, %0t ps", net, level, $time);
    end
  endtask

  initial begin
    int failures;
    failures = 0;
    $display("reset_edges_tb: clk %0d ps, adc0_clk %0d ps from %0d ps, adc1_clk %0d ps from %0d ps",
             2 * CLK_HALF, 2 * ADC_HALF, ADC0_PHASE, 2 * ADC_HALF, ADC1_PHASE);

    // Hold the RTL's assertions off until the power-up reset has reached every register.
    // The kit cell models start at zero in Verilator, so each synchronizer shows released
    // for its first two edges and the invariants see the all-zero state.
    $assertoff;

    // Check the power-up reset reached every net
    #(SETTLE);
    if (dut.core_rst_n !== 1'b0 || dut.array_rst_n !== 2'b00 || dut.adc_rst_n !== 2'b00) begin
      failures++;
      $display("RESET EDGES FAIL: power-up reset not seen at %0t ps: core %b, array %b, adc %b", $time,
               dut.core_rst_n, dut.array_rst_n, dut.adc_rst_n);
    end

    $asserton;

    // Release from power-up
    @(posedge clk);
    armed = 1'b1;
    $display("%0t ps: step power-up release", $time);
    #(389);
    drive(PIN_CORE, 1'b1);
    #(1_410);
    drive(PIN_ADC0, 1'b1);
    #(1_250);
    drive(PIN_ADC1, 1'b1);
    #(SETTLE);

    run_steps(1'b1);
    run_steps(1'b0);

    // Check every assertion and release was followed
    check_counts("core_rst_n", watch_core.pin_falls, watch_core.pin_rises, watch_core.net_falls,
                 watch_core.net_rises, dut.core_rst_n, failures);
    check_counts("array_rst_n[0]", watch_array0.pin_falls, watch_array0.pin_rises, watch_array0.net_falls,
                 watch_array0.net_rises, dut.array_rst_n[0], failures);
    check_counts("array_rst_n[1]", watch_array1.pin_falls, watch_array1.pin_rises, watch_array1.net_falls,
                 watch_array1.net_rises, dut.array_rst_n[1], failures);
    check_counts("adc_rst_n[0]", watch_adc0.pin_falls, watch_adc0.pin_rises, watch_adc0.net_falls,
                 watch_adc0.net_rises, dut.adc_rst_n[0], failures);
    check_counts("adc_rst_n[1]", watch_adc1.pin_falls, watch_adc1.pin_rises, watch_adc1.net_falls,
                 watch_adc1.net_rises, dut.adc_rst_n[1], failures);

    failures += stimulus_failures + watch_core.failures + watch_array0.failures + watch_array1.failures
              + watch_adc0.failures + watch_adc1.failures;
    if (failures == 0) begin
      $display("RESET EDGES PASS");
      $finish;
    end else begin
      $display("RESET EDGES FAIL: %0d errors", failures);
      $fatal(1, "reset_edges_tb failed");
    end
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $display("RESET EDGES FAIL: watchdog at %0t ps", $time);
    $fatal(1, "reset_edges_tb timed out");
  end

endmodule
