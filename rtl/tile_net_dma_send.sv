// Network send engine

module tile_net_dma_send (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Command
  input  logic             command_valid,
  output logic             command_ready,
  input  logic [9:0]       command_address,
  input  logic [6:0]       command_length,
  input  logic             command_sync,
  input  logic [6:0]       command_tile,
  input  logic [3:0]       command_fifo,
  output logic             busy,

  // Word reads, one offer per bank
  output logic [1:0]       offer_valid,
  output logic [1:0][1:0]  offer_slot,
  output logic [1:0][8:0]  offer_index,
  output logic             offer_sync,
  input  logic [1:0]       offer_taken,

  // Answers from the banks
  input  logic [1:0]       answer_valid,
  input  logic [1:0]       answer_ok,
  input  logic [1:0][1:0]  answer_slot,
  input  logic [1:0][63:0] answer_data,

  // Staged packet
  output logic             packet_valid,
  output logic [6:0]       packet_tile,
  output logic [3:0]       packet_fifo,
  output logic [3:0]       packet_length,
  output logic [9:0]       packet_address,
  input  logic [1:0]       packet_flit_select,
  output logic [127:0]     packet_flit,
  input  logic             packet_done
);

  // Word 2j + (bank ^ base[0]) of a packet is read from its bank into slot j
  function automatic logic [3:0] slot_mask(input logic [6:0] length, input logic odd);
    for (int slot = 0; slot < 4; slot++) begin
      slot_mask[slot] = length > 7'(2 * slot + int'(odd));
    end
  endfunction

  // Command registers
  logic            active;
  logic [9:0]      base;
  logic [6:0]      left;
  logic            sync;
  logic            staged;
  logic [1:0][3:0] pending;
  logic [1:0][3:0] done;
  logic [1:0][3:0] mask;
  logic [1:0][3:0] command_mask;
  logic [1:0][3:0] answered;
  logic [3:0]      words;
  logic            accept;
  logic            gathered;
  logic            last_packet;
  logic            finishing;

  assign command_ready   = !active;
  assign accept          = command_valid && !active;
  assign words           = left > 7'd8 ? 4'd8 : left[3:0];
  assign mask[0]         = slot_mask(left, base[0]);
  assign mask[1]         = slot_mask(left, !base[0]);
  assign command_mask[0] = slot_mask(command_length, command_address[0]);
  assign command_mask[1] = slot_mask(command_length, !command_address[0]);
  assign last_packet     = left <= 7'd8;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      answered[bank] = '0;
      if (answer_valid[bank] && answer_ok[bank]) begin
        answered[bank][answer_slot[bank]] = 1'b1;
      end
    end
  end

  // Offer the packet to the transmitter in the cycle in which its last word arrives,
  // and drop busy in the cycle in which its last flit leaves
  assign gathered     = active && !staged && (done | answered) == mask;
  assign packet_valid = staged || gathered;
  assign finishing    = packet_done && last_packet;
  assign busy         = active && !finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      staged <= 1'b0;
    end else if (accept) begin
      active <= 1'b1;
    end else if (packet_done) begin
      active <= !last_packet;
      staged <= 1'b0;
    end else if (gathered) begin
      staged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      base        <= command_address;
      left        <= command_length;
      sync        <= command_sync;
      packet_tile <= command_tile;
      packet_fifo <= command_fifo;
    end else if (packet_done) begin
      base        <= base + 10'd8;
      left        <= left - 7'(words);
    end
  end

  // Track each word: pending to be read, or done. The first word of each bank is
  // offered straight from the command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      done    <= '0;
    end else if (accept) begin
      pending[0] <= command_mask[0] & ~{3'b000, offer_taken[0]};
      pending[1] <= command_mask[1] & ~{3'b000, offer_taken[1]};
      done       <= '0;
    end else if (packet_done) begin
      pending[0] <= last_packet ? 4'b0000 : slot_mask(left - 7'd8, base[0]);
      pending[1] <= last_packet ? 4'b0000 : slot_mask(left - 7'd8, !base[0]);
      done       <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (offer_taken[bank]) begin
          pending[bank][offer_slot[bank]] <= 1'b0;
        end
        if (answer_valid[bank] && !answer_ok[bank]) begin
          pending[bank][answer_slot[bank]] <= 1'b1;
        end
      end
      done <= done | answered;
    end
  end

  // Offer the lowest pending slot of each bank. Slot j of bank 0 holds word
  // 2j + base[0], so its index carries base[0] into base[9:1].
  logic [9:0]      offer_base;
  logic [1:0][8:0] first_index;

  assign offer_base     = active ? base : command_address;
  assign first_index[0] = offer_base[9:1] + 9'(offer_base[0]);
  assign first_index[1] = offer_base[9:1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (active) begin
        offer_valid[bank] = pending[bank] != 4'b0000;
      end else begin
        offer_valid[bank] = command_valid && command_mask[bank][0];
      end
      offer_slot[bank] = 2'd0;
      for (int slot = 3; slot >= 0; slot--) begin
        if (pending[bank][slot]) begin
          offer_slot[bank] = 2'(slot);
        end
      end
      offer_index[bank] = first_index[bank] + 9'(offer_slot[bank]);
    end
  end

  assign offer_sync = active ? sync : command_sync;

  // Staging buffer, each word clocked only when it arrives
  logic [1:0][3:0][63:0] staging;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic        word_clk;
      logic [63:0] word;

      huasco_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (answered[bank][slot]),
        .test_mode (test_mode),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= answer_data[bank];
      end

      assign staging[bank][slot] = word;
    end
  end

  // Present payload flits: word 2f from bank base[0], word 2f + 1 from the other
  assign packet_length  = words;
  assign packet_address = base;

  always_comb begin
    packet_flit[63:0]   = staging[base[0]][packet_flit_select];
    packet_flit[127:64] = mask[!base[0]][packet_flit_select] ? staging[!base[0]][packet_flit_select] : 64'd0;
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
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off) (pending & done) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    ((pending | done) & ~mask) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    active || pending == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !accept || (command_length != 7'd0 && command_length <= 7'd64));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !packet_done || (packet_valid && !gathered));
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || test_mode || checks_off)
    !staged || !gathered);

endmodule
