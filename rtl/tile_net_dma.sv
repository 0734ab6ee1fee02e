// Network DMA

module tile_net_dma (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // Commands from the cores
  input  logic [1:0]        send_valid,
  output logic [1:0]        send_ready,
  input  logic [1:0][9:0]   send_address,
  input  logic [1:0][6:0]   send_length,
  input  logic [1:0]        send_sync,
  input  logic [1:0][6:0]   send_tile,
  input  logic [1:0][3:0]   send_fifo,
  output logic [1:0]        send_busy,
  input  logic [1:0]        receive_valid,
  output logic [1:0]        receive_ready,
  input  logic [1:0][9:0]   receive_address,
  input  logic [1:0]        receive_sync,
  input  logic [1:0][6:0]   receive_count,
  input  logic [1:0][3:0]   receive_fifo,
  output logic [1:0]        receive_busy,

  // Shared-memory requests, one port per bank
  output logic [1:0]        smem_req_valid,
  input  logic [1:0]        smem_req_ready,
  output logic [1:0]        smem_req_write,
  output logic [1:0]        smem_req_sync,
  output logic [1:0][8:0]   smem_req_index,
  output logic [1:0][63:0]  smem_req_wdata,
  output logic [1:0][6:0]   smem_req_count,
  output logic [1:0][5:0]   smem_req_tag,
  input  logic [1:0]        smem_rsp_valid,
  input  logic [1:0]        smem_rsp_ok,
  input  logic [1:0][5:0]   smem_rsp_tag,
  input  logic [1:0][63:0]  smem_rsp_rdata,

  // Receive buffer
  output logic [1:0]        pop_valid,
  output logic [1:0][3:0]   pop_fifo,
  input  logic [1:0]        pop_ready,
  input  logic [1:0]        flit_valid,
  input  logic [127:0]      flit_data,
  input  logic              flit_last,
  input  logic              flit_single,

  // Staged packets to the transmitter
  output logic [1:0]        packet_valid,
  output logic [1:0][6:0]   packet_tile,
  output logic [1:0][3:0]   packet_fifo,
  output logic [1:0][3:0]   packet_length,
  output logic [1:0][9:0]   packet_address,
  input  logic [1:0][1:0]   packet_flit_select,
  output logic [1:0][127:0] packet_flit,
  input  logic [1:0]        packet_done
);

  // Engines: 0 and 1 send for core 0 and 1, 2 and 3 receive for core 0 and 1
  localparam int ENGINES = 4;

  logic [ENGINES-1:0][1:0]      offer_valid;
  logic [ENGINES-1:0][1:0][1:0] offer_slot;
  logic [ENGINES-1:0][1:0][8:0] offer_index;
  logic [ENGINES-1:0]           offer_sync;
  logic [ENGINES-1:0][1:0]      offer_taken;
  logic [1:0][1:0][63:0]        receive_data;
  logic [1:0][6:0]              receive_store_count;

  logic [1:0]       answer_valid;
  logic [1:0]       answer_ok;
  logic [1:0][5:0]  answer_tag;
  logic [1:0][63:0] answer_data;
  logic [ENGINES-1:0][1:0] answer_mine;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int bank = 0; bank < 2; bank++) begin
        answer_mine[engine][bank] = answer_valid[bank] && answer_tag[bank][5:2] == 4'(engine);
      end
    end
  end

  for (genvar core = 0; core < 2; core++) begin : g_engine
    tile_net_dma_send u_send (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .command_valid      (send_valid[core]),
      .command_ready      (send_ready[core]),
      .command_address    (send_address[core]),
      .command_length     (send_length[core]),
      .command_sync       (send_sync[core]),
      .command_tile       (send_tile[core]),
      .command_fifo       (send_fifo[core]),
      .busy               (send_busy[core]),
      .offer_valid        (offer_valid[core]),
      .offer_slot         (offer_slot[core]),
      .offer_index        (offer_index[core]),
      .offer_sync         (offer_sync[core]),
      .offer_taken        (offer_taken[core]),
      .answer_valid       (answer_mine[core]),
      .answer_ok          (answer_ok),
      .answer_slot        ({answer_tag[1][1:0], answer_tag[0][1:0]}),
      .answer_data        (answer_data),
      .packet_valid       (packet_valid[core]),
      .packet_tile        (packet_tile[core]),
      .packet_fifo        (packet_fifo[core]),
      .packet_length      (packet_length[core]),
      .packet_address     (packet_address[core]),
      .packet_flit_select (packet_flit_select[core]),
      .packet_flit        (packet_flit[core]),
      .packet_done        (packet_done[core])
    );

    tile_net_dma_receive u_receive (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .command_valid   (receive_valid[core]),
      .command_ready   (receive_ready[core]),
      .command_address (receive_address[core]),
      .command_sync    (receive_sync[core]),
      .command_count   (receive_count[core]),
      .command_fifo    (receive_fifo[core]),
      .busy            (receive_busy[core]),
      .pop_valid       (pop_valid[core]),
      .pop_fifo        (pop_fifo[core]),
      .flit_valid      (flit_valid[core]),
      .flit_data       (flit_data),
      .flit_last       (flit_last),
      .flit_single     (flit_single),
      .offer_valid     (offer_valid[core+2]),
      .offer_slot      (offer_slot[core+2]),
      .offer_index     (offer_index[core+2]),
      .offer_data      (receive_data[core]),
      .offer_sync      (offer_sync[core+2]),
      .offer_count     (receive_store_count[core]),
      .offer_taken     (offer_taken[core+2]),
      .answer_valid    (answer_mine[core+2]),
      .answer_ok       (answer_ok),
      .answer_slot     ({answer_tag[1][1:0], answer_tag[0][1:0]})
    );
  end

  // Bank ports: round robin among the engines, one request register per bank. An
  // engine that has just loaded the register goes last, so a refused word that is
  // offered again lets every other engine in first.
  logic [1:0][1:0] turn;
  logic [1:0][1:0] winner;
  logic [1:0]      load;
  logic [1:0][3:0] request_tag;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      winner[bank] = turn[bank];
      for (int offset = ENGINES - 1; offset >= 0; offset--) begin
        if (offer_valid[2'(32'(turn[bank]) + offset)][bank]) begin
          winner[bank] = 2'(32'(turn[bank]) + offset);
        end
      end
      load[bank] = offer_valid[winner[bank]][bank] && (!smem_req_valid[bank] || smem_req_ready[bank]);
      for (int engine = 0; engine < ENGINES; engine++) begin
        offer_taken[engine][bank] = load[bank] && winner[bank] == 2'(engine);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn           <= '0;
      smem_req_valid <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (load[bank]) begin
          turn[bank]           <= winner[bank] + 2'd1;
          smem_req_valid[bank] <= 1'b1;
        end else if (smem_req_ready[bank]) begin
          smem_req_valid[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (load[bank]) begin
        smem_req_write[bank] <= winner[bank][1];
        smem_req_sync[bank]  <= offer_sync[winner[bank]];
        smem_req_index[bank] <= offer_index[winner[bank]][bank];
        request_tag[bank]    <= {winner[bank], offer_slot[winner[bank]][bank]};
      end
      if (load[bank] && winner[bank][1]) begin
        smem_req_wdata[bank] <= receive_data[winner[bank][0]][bank];
        smem_req_count[bank] <= receive_store_count[winner[bank][0]];
      end
    end
  end

  // Tag an access with its engine and word slot
  assign smem_req_tag[0] = {2'b00, request_tag[0]};
  assign smem_req_tag[1] = {2'b00, request_tag[1]};

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  // A popped flit arrives two cycles after its pop
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n) || !$past(rst_n, 2) || test_mode || checks_off)
    flit_valid == $past(pop_valid & pop_ready, 2));

  // Capture the banks' answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 2'b00;
    end else begin
      answer_valid <= smem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (smem_rsp_valid[bank]) begin
        answer_ok[bank]   <= smem_rsp_ok[bank];
        answer_tag[bank]  <= smem_rsp_tag[bank];
        answer_data[bank] <= smem_rsp_rdata[bank];
      end
    end
  end

endmodule
