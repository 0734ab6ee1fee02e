// ADC capture FIFO

module core_adc_rx (
  // Array side
  input  logic         adc_clk,
  input  logic         adc_rst_n,
  input  logic         adc_valid,
  input  logic         adc_first,
  input  logic [127:0] adc_code,

  // Core side, cleared while either domain is in reset
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         beat_valid,
  output logic         beat_first,
  output logic [127:0] beat_code,
  input  logic         beat_pop
);

  localparam int DEPTH = 4;

  // Storage, written on adc_clk and read on clk
  logic [DEPTH-1:0][127:0] entry_code;
  logic [DEPTH-1:0]        entry_first;

  // Array side
  logic         port_valid;
  logic         port_first;
  logic [127:0] port_code;
  logic [2:0]   write_pointer;
  logic [2:0]   write_pointer_gray;
  logic [2:0]   read_pointer_sync;
  logic         full;
  logic         write;
  logic [2:0]   write_pointer_next;
  logic [DEPTH-1:0] entry_clk;

  // Core side
  logic [2:0]   read_pointer;
  logic [2:0]   read_pointer_gray;
  logic [2:0]   write_pointer_sync;
  logic [2:0]   write_pointer_sync_binary;
  logic         pop;
  logic [2:0]   read_pointer_next;
  logic         array_side_running;
  logic         array_reset_seen;
  logic         held;
  logic         core_side_rst_n;

  // Capture the pins
  always_ff @(posedge adc_clk) begin
    if (!adc_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= adc_valid;
    end
  end

  always_ff @(posedge adc_clk) begin
    port_first <= adc_first;
    port_code  <= adc_code;
  end

  huasco_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk      (adc_clk),
    .rst_n    (adc_rst_n),
    .async_in (read_pointer_gray),
    .sync_out (read_pointer_sync)
  );

  // Write a valid beat unless the FIFO is full
  // Four entries cover the round trip from a write to the freed entry seen back on the
  // array side (at most four array cycles when the core pops at once), so a full FIFO
  // only follows a core side that has stopped popping.
  assign full  = write_pointer_gray == {~read_pointer_sync[2:1], read_pointer_sync[0]};
  assign write = port_valid && !full;
  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge adc_clk) begin
    if (!adc_rst_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (write) begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Gate the clock of each entry with its write
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    huasco_clock_gate u_gate (
      .clk       (adc_clk),
      .enable    (write && write_pointer[1:0] == 2'(index)),
      .test_mode (test_mode),
      .gated_clk (entry_clk[index])
    );

    logic [127:0] code;
    logic         first;

    always_ff @(posedge entry_clk[index]) begin
      code  <= port_code;
      first <= port_first;
    end

    assign entry_code[index]  = code;
    assign entry_first[index] = first;
  end

  // Bring the write pointer over
  // These stages have no reset, so the core side can follow the write pointer while it
  // is in reset itself.
  huasco_sync #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (write_pointer_gray),
    .sync_out (write_pointer_sync)
  );

  // Hold the core side until the array side has been in reset and left it
  // The array side enters reset up to two array cycles after the core side, and a short
  // reset can end on the core side before that. A core side that stopped following the
  // write pointer then would keep the pointer from before the array side cleared it.
  huasco_sync #(
    .WIDTH (1)
  ) u_array_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (adc_rst_n),
    .sync_out (array_side_running)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b1;
    end else if (array_reset_seen && array_side_running) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!array_side_running) begin
      array_reset_seen <= 1'b1;
    end else if (!held) begin
      array_reset_seen <= 1'b0;
    end
  end

  assign core_side_rst_n = rst_n && !held;

  // Show the oldest beat, and none while in reset
  assign beat_valid = core_side_rst_n && read_pointer_gray != write_pointer_sync;
  assign beat_first = entry_first[read_pointer[1:0]];
  assign beat_code  = entry_code[read_pointer[1:0]];

  // Pop it, or follow the write pointer while in reset
  // Following the write pointer drops every beat written before the core side leaves
  // reset, whichever side leaves first, so the beats shown after a reset are the
  // uninterrupted tail of those that arrived. A read pointer held at zero would instead
  // let the FIFO fill and then drop beats from the middle of a stream.
  assign pop = beat_valid && beat_pop;
  assign read_pointer_next = read_pointer + 3'd1;
  assign write_pointer_sync_binary = {write_pointer_sync[2],
                                      ^write_pointer_sync[2:1],
                                      ^write_pointer_sync[2:0]};

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      read_pointer      <= write_pointer_sync_binary;
      read_pointer_gray <= write_pointer_sync;
    end else if (pop) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic adc_checks_off;
  always_ff @(posedge adc_clk)
    if (!adc_rst_n)
      adc_checks_off <= 1'b0;
    else if (test_mode)
      adc_checks_off <= 1'b1;

  // Catch a beat lost to a full FIFO
  no_beat_lost: assert property (@(posedge adc_clk) disable iff (!adc_rst_n || test_mode || adc_checks_off)
    !(port_valid && full));

endmodule
