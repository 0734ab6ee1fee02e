// Network receive engine

module tile_net_dma_receive (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Command
  input  logic                  command_valid,
  output logic                  command_ready,
  input  logic [9:0]            command_address,
  input  logic                  command_sync,
  input  logic [6:0]            command_count,
  input  logic [3:0]            command_fifo,
  output logic                  busy,

  // Receive buffer
  output logic                  pop_valid,
  output logic [3:0]            pop_fifo,
  input  logic                  flit_valid,
  input  logic [127:0]          flit_data,
  input  logic                  flit_last,
  input  logic                  flit_single,

  // Word writes, one offer per bank
  output logic [1:0]            offer_valid,
  output logic [1:0][1:0]       offer_slot,
  output logic [1:0][8:0]       offer_index,
  output logic [1:0][63:0]      offer_data,
  output logic                  offer_sync,
  output logic [6:0]            offer_count,
  input  logic [1:0]            offer_taken,

  // Answers from the banks
  input  logic [1:0]            answer_valid,
  input  logic [1:0]            answer_ok,
  input  logic [1:0][1:0]       answer_slot
);

  // Command registers
  logic       active;
  logic       accept;
  logic [9:0] base;
  logic [3:0] fifo;

  assign command_ready = !active;
  assign accept        = command_valid && !active;

  always_ff @(posedge clk) begin
    if (accept) begin
      base        <= command_address;
      offer_sync  <= command_sync;
      offer_count <= command_count;
      fifo        <= command_fifo;
    end
  end

  // Pop from the command's own cycle on. The receive unit grants no pop beyond the
  // packet's last flit, so the engine asks until that flit has arrived.
  logic       last_seen;
  logic [1:0] arrival;

  assign pop_valid = accept || (active && !last_seen);
  assign pop_fifo  = active ? fifo : command_fifo;

  // Flit f of the packet goes to slot f. Its low word is stored to bank base[0] and
  // its high word, absent in a single flit, to the other bank.
  logic [1:0]       arriving;
  logic [1:0][63:0] arriving_word;

  assign arriving[0]      = flit_valid && (!base[0] || !flit_single);
  assign arriving[1]      = flit_valid && (base[0] || !flit_single);
  assign arriving_word[0] = base[0] ? flit_data[127:64] : flit_data[63:0];
  assign arriving_word[1] = base[0] ? flit_data[63:0] : flit_data[127:64];

  // Track each word: pending for the bank port, or waiting for its answer
  logic [1:0][3:0] pending;
  logic [1:0][3:0] waiting;
  logic [1:0][3:0] written;
  logic            finishing;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      written[bank] = '0;
      if (answer_valid[bank] && answer_ok[bank]) begin
        written[bank][answer_slot[bank]] = 1'b1;
      end
    end
  end

  // Drop busy in the cycle in which the last word's answer arrives
  assign finishing = active && last_seen && (waiting & ~written) == '0;
  assign busy      = active && !finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      last_seen <= 1'b0;
      arrival   <= '0;
    end else if (accept) begin
      active    <= 1'b1;
      last_seen <= 1'b0;
      arrival   <= '0;
    end else begin
      if (flit_valid) begin
        last_seen <= flit_last;
        arrival   <= arrival + 2'd1;
      end
      if (finishing) begin
        active    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      waiting <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (arriving[bank]) begin
          pending[bank][arrival] <= 1'b1;
          waiting[bank][arrival] <= 1'b1;
        end
        if (offer_taken[bank]) begin
          pending[bank][offer_slot[bank]] <= 1'b0;
        end
        if (answer_valid[bank] && answer_ok[bank]) begin
          waiting[bank][answer_slot[bank]] <= 1'b0;
        end
        if (answer_valid[bank] && !answer_ok[bank]) begin
          pending[bank][answer_slot[bank]] <= 1'b1;
        end
      end
    end
  end

  // Word storage, each slot clocked only when its flit arrives
  logic [1:0][3:0][63:0] words;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] low;
    logic [63:0] high;

    huasco_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (flit_valid && arrival == 2'(slot)),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      low  <= arriving_word[0];
      high <= arriving_word[1];
    end

    assign words[0][slot] = low;
    assign words[1][slot] = high;
  end

  // Offer the lowest pending slot of each bank, or else the word arriving in this
  // cycle, which saves the cycle through the slot. Word 2f + h goes to index
  // base[9:1] + f, plus base[0] for bank 0.
  logic [1:0][8:0] first_index;
  logic [1:0][1:0] lowest;
  logic [1:0]      stored;

  assign first_index[0] = base[9:1] + 9'(base[0]);
  assign first_index[1] = base[9:1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      stored[bank] = pending[bank] != 4'b0000;
      lowest[bank] = 2'd0;
      for (int slot = 3; slot >= 0; slot--) begin
        if (pending[bank][slot]) begin
          lowest[bank] = 2'(slot);
        end
      end
      offer_valid[bank] = stored[bank] || arriving[bank];
      offer_slot[bank]  = stored[bank] ? lowest[bank] : arrival;
      offer_data[bank]  = stored[bank] ? words[bank][lowest[bank]] : arriving_word[bank];
      offer_index[bank] = first_index[bank] + 9'(offer_slot[bank]);
    end
  end

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  // Invariants. They start one cycle after rst_n is high, because a simulation can
  // reach its first edge with random state before the reset synchronizer acts.
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    (pending & ~waiting) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !flit_valid || (active && !last_seen));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !flit_valid || arrival != 2'd3 || flit_last);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !flit_valid || (waiting[0][arrival] == 1'b0 && waiting[1][arrival] == 1'b0));

endmodule
