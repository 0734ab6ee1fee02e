// Two-word operand buffer

module core_vfu_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Read granted for this buffer; its data arrives the next cycle
  input  logic        reserve,
  input  logic        fill,
  input  logic [63:0] data,

  // Oldest word, freed by its last element
  input  logic        release_word,
  output logic        room,
  output logic        ready,
  output logic [63:0] head
);

  logic [1:0]       reserved;
  logic [1:0]       filled;
  logic             write_slot;
  logic             read_slot;
  logic [1:0][63:0] slot_data;

  // Count words reserved by a read and words present
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved   <= '0;
      filled     <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      reserved <= reserved + 2'(reserve) - 2'(release_word);
      filled   <= filled + 2'(fill) - 2'(release_word);
      if (fill) begin
        write_slot <= !write_slot;
      end
      if (release_word) begin
        read_slot <= !read_slot;
      end
    end
  end

  assign room  = reserved != 2'd2;
  assign ready = filled != 2'd0;

  // Gate each word's clock with its fill
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] word;

    huasco_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill && write_slot == 1'(slot)),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= data;
    end

    assign slot_data[slot] = word;
  end

  assign head = slot_data[read_slot];

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  // Keep the counts in range
  reserve_with_room: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !(reserve && !room));

  fill_after_reserve: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !(fill && filled == reserved));

  release_when_ready: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !(release_word && !ready));

endmodule
