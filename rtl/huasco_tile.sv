// Huasco compute tile

module huasco_tile #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // Network receive
  input  logic         net_rx_valid,
  input  logic         net_rx_head,
  input  logic         net_rx_class,
  input  logic [127:0] net_rx_flit,
  output logic [1:0]   net_rx_credit,

  // Network transmit
  output logic         net_tx_valid,
  output logic         net_tx_head,
  output logic         net_tx_class,
  output logic [127:0] net_tx_flit,
  input  logic [1:0]   net_tx_credit,

  // Array of core 0
  output logic         dac0_valid,
  output logic         dac0_first,
  output logic [63:0]  dac0_data,
  input  logic         adc0_clk,
  input  logic         rst_adc0_n,
  input  logic         adc0_valid,
  input  logic         adc0_first,
  input  logic [127:0] adc0_code,

  // Array of core 1
  output logic         dac1_valid,
  output logic         dac1_first,
  output logic [63:0]  dac1_data,
  input  logic         adc1_clk,
  input  logic         rst_adc1_n,
  input  logic         adc1_valid,
  input  logic         adc1_first,
  input  logic [127:0] adc1_code,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched during implementation, each ending on a gate with test_mode
  assign scan_out = '0;

  // Hold every transfer start inactive while the chains shift
  logic [1:0] rx_credit;
  logic       tx_valid;

  assign net_rx_credit = rx_credit & {2{~scan_en}};
  assign net_tx_valid  = tx_valid & ~scan_en;

  // Reset synchronizers
  logic core_rst_n;
  logic [1:0] array_rst_n;
  logic [1:0] adc_rst_n;

  huasco_reset_sync u_rst_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  huasco_reset_sync u_rst_array0 (
    .clk         (clk),
    .async_rst_n (rst_adc0_n),
    .test_mode   (test_mode),
    .rst_n       (array_rst_n[0])
  );

  huasco_reset_sync u_rst_array1 (
    .clk         (clk),
    .async_rst_n (rst_adc1_n),
    .test_mode   (test_mode),
    .rst_n       (array_rst_n[1])
  );

  // An ADC FIFO's array side is held while either of its resets is asserted
  huasco_reset_sync u_rst_adc0 (
    .clk         (adc0_clk),
    .async_rst_n (rst_adc0_n & rst_n),
    .test_mode   (test_mode),
    .rst_n       (adc_rst_n[0])
  );

  huasco_reset_sync u_rst_adc1 (
    .clk         (adc1_clk),
    .async_rst_n (rst_adc1_n & rst_n),
    .test_mode   (test_mode),
    .rst_n       (adc_rst_n[1])
  );

  // Shared-memory ports: [bank] of each requester
  logic [1:0][1:0]       core_req_valid;
  logic [1:0][1:0]       core_req_ready;
  logic [1:0][1:0]       core_req_write;
  logic [1:0][1:0]       core_req_sync;
  logic [1:0][1:0][8:0]  core_req_index;
  logic [1:0][1:0][63:0] core_req_wdata;
  logic [1:0][1:0][6:0]  core_req_count;
  logic [1:0][1:0][5:0]  core_req_tag;
  logic [1:0][1:0]       core_rsp_valid;

  logic [1:0]            dma_req_valid;
  logic [1:0]            dma_req_ready;
  logic [1:0]            dma_req_write;
  logic [1:0]            dma_req_sync;
  logic [1:0][8:0]       dma_req_index;
  logic [1:0][63:0]      dma_req_wdata;
  logic [1:0][6:0]       dma_req_count;
  logic [1:0][5:0]       dma_req_tag;
  logic [1:0]            dma_rsp_valid;

  logic [1:0][2:0]       bank_rsp_valid;
  logic [1:0]            bank_rsp_ok;
  logic [1:0][5:0]       bank_rsp_tag;
  logic [1:0][63:0]      bank_rsp_rdata;

  // Core to network DMA
  logic [1:0]            send_valid;
  logic [1:0]            send_ready;
  logic [1:0][9:0]       send_address;
  logic [1:0][6:0]       send_length;
  logic [1:0]            send_sync;
  logic [1:0][6:0]       send_tile;
  logic [1:0][3:0]       send_fifo;
  logic [1:0]            send_busy;
  logic [1:0]            receive_valid;
  logic [1:0]            receive_ready;
  logic [1:0][9:0]       receive_address;
  logic [1:0]            receive_sync;
  logic [1:0][6:0]       receive_count;
  logic [1:0][3:0]       receive_fifo;
  logic [1:0]            receive_busy;

  // Configuration and status
  logic [1:0]            rx_imem_write;
  logic [7:0]            rx_imem_address;
  logic [63:0]           rx_imem_data;
  logic [1:0]            rx_start;
  logic [7:0]            rx_start_pc;
  logic [1:0]            rx_halt;
  logic                  tile_id_write;
  logic [6:0]            tile_id_value;
  logic                  status_request;
  logic [6:0]            status_requester;
  logic                  status_pending;
  logic [1:0]            core_start;
  logic [7:0]            core_start_pc;
  logic [1:0]            core_halt;
  logic [6:0]            tile_id;
  logic [1:0]            core_running;
  logic [1:0][3:0]       core_error;
  logic [1:0][7:0]       core_pc;
  logic [1:0][7:0]       stray_beats;
  logic [7:0]            cut_packets;
  logic [7:0]            overflow_flits;
  logic [7:0]            occupancy;
  logic                  status_valid;
  logic [6:0]            status_destination;
  logic [127:0]          status_payload;
  logic                  status_done;

  // Receive buffer to DMA
  logic [1:0]            pop_valid;
  logic [1:0][3:0]       pop_fifo;
  logic [1:0]            pop_ready;
  logic [1:0]            flit_valid;
  logic [127:0]          flit_data;
  logic                  flit_last;
  logic                  flit_single;

  // DMA to transmitter
  logic [1:0]            packet_valid;
  logic [1:0][6:0]       packet_tile;
  logic [1:0][3:0]       packet_fifo;
  logic [1:0][3:0]       packet_length;
  logic [1:0][9:0]       packet_address;
  logic [1:0][1:0]       packet_flit_select;
  logic [1:0][127:0]     packet_flit;
  logic [1:0]            packet_done;

  // Cores
  logic [1:0]            dac_valid;
  logic [1:0]            dac_first;
  logic [1:0][63:0]      dac_data;
  logic [1:0]            adc_clk;
  logic [1:0]            adc_valid;
  logic [1:0]            adc_first;
  logic [1:0][127:0]     adc_code;

  assign adc_clk   = {adc1_clk, adc0_clk};
  assign adc_valid = {adc1_valid, adc0_valid};
  assign adc_first = {adc1_first, adc0_first};
  assign adc_code  = {adc1_code, adc0_code};

  assign dac0_valid = dac_valid[0] & ~scan_en;
  assign dac0_first = dac_first[0];
  assign dac0_data  = dac_data[0];
  assign dac1_valid = dac_valid[1] & ~scan_en;
  assign dac1_first = dac_first[1];
  assign dac1_data  = dac_data[1];

  for (genvar core = 0; core < 2; core++) begin : g_core
    huasco_core #(
      .LANES (LANES)
    ) u_core (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .array_rst_n     (array_rst_n[core]),
      .adc_clk         (adc_clk[core]),
      .adc_rst_n       (adc_rst_n[core]),
      .test_mode       (test_mode),
      .dac_valid       (dac_valid[core]),
      .dac_first       (dac_first[core]),
      .dac_data        (dac_data[core]),
      .adc_valid       (adc_valid[core]),
      .adc_first       (adc_first[core]),
      .adc_code        (adc_code[core]),
      .imem_write      (rx_imem_write[core]),
      .imem_address    (rx_imem_address),
      .imem_data       (rx_imem_data),
      .start           (core_start[core]),
      .start_pc        (core_start_pc),
      .halt            (core_halt[core]),
      .running         (core_running[core]),
      .error_code      (core_error[core]),
      .pc              (core_pc[core]),
      .stray_beats     (stray_beats[core]),
      .smem_req_valid  (core_req_valid[core]),
      .smem_req_ready  (core_req_ready[core]),
      .smem_req_write  (core_req_write[core]),
      .smem_req_sync   (core_req_sync[core]),
      .smem_req_index  (core_req_index[core]),
      .smem_req_wdata  (core_req_wdata[core]),
      .smem_req_count  (core_req_count[core]),
      .smem_req_tag    (core_req_tag[core]),
      .smem_rsp_valid  (core_rsp_valid[core]),
      .smem_rsp_ok     (bank_rsp_ok),
      .smem_rsp_tag    (bank_rsp_tag),
      .smem_rsp_rdata  (bank_rsp_rdata),
      .send_valid      (send_valid[core]),
      .send_ready      (send_ready[core]),
      .send_address    (send_address[core]),
      .send_length     (send_length[core]),
      .send_sync       (send_sync[core]),
      .send_tile       (send_tile[core]),
      .send_fifo       (send_fifo[core]),
      .send_busy       (send_busy[core]),
      .receive_valid   (receive_valid[core]),
      .receive_ready   (receive_ready[core]),
      .receive_address (receive_address[core]),
      .receive_sync    (receive_sync[core]),
      .receive_count   (receive_count[core]),
      .receive_fifo    (receive_fifo[core]),
      .receive_busy    (receive_busy[core])
    );
  end

  // Shared-memory banks, bank = address bit 0
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tile_smem_bank u_bank (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .req_valid ({dma_req_valid[bank], core_req_valid[1][bank], core_req_valid[0][bank]}),
      .req_ready ({dma_req_ready[bank], core_req_ready[1][bank], core_req_ready[0][bank]}),
      .req_write ({dma_req_write[bank], core_req_write[1][bank], core_req_write[0][bank]}),
      .req_sync  ({dma_req_sync[bank], core_req_sync[1][bank], core_req_sync[0][bank]}),
      .req_index ({dma_req_index[bank], core_req_index[1][bank], core_req_index[0][bank]}),
      .req_wdata ({dma_req_wdata[bank], core_req_wdata[1][bank], core_req_wdata[0][bank]}),
      .req_count ({dma_req_count[bank], core_req_count[1][bank], core_req_count[0][bank]}),
      .req_tag   ({dma_req_tag[bank], core_req_tag[1][bank], core_req_tag[0][bank]}),
      .rsp_valid (bank_rsp_valid[bank]),
      .rsp_ok    (bank_rsp_ok[bank]),
      .rsp_tag   (bank_rsp_tag[bank]),
      .rsp_rdata (bank_rsp_rdata[bank])
    );

    assign core_rsp_valid[0][bank] = bank_rsp_valid[bank][0];
    assign core_rsp_valid[1][bank] = bank_rsp_valid[bank][1];
    assign dma_rsp_valid[bank]     = bank_rsp_valid[bank][2];
  end

  // Network
  tile_net_rx u_net_rx (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .net_rx_valid     (net_rx_valid),
    .net_rx_head      (net_rx_head),
    .net_rx_class     (net_rx_class),
    .net_rx_flit      (net_rx_flit),
    .net_rx_credit    (rx_credit),
    .pop_valid        (pop_valid),
    .pop_fifo         (pop_fifo),
    .pop_ready        (pop_ready),
    .flit_valid       (flit_valid),
    .flit_data        (flit_data),
    .flit_last        (flit_last),
    .flit_single      (flit_single),
    .imem_write       (rx_imem_write),
    .imem_address     (rx_imem_address),
    .imem_data        (rx_imem_data),
    .start            (rx_start),
    .start_pc         (rx_start_pc),
    .halt             (rx_halt),
    .tile_id_write    (tile_id_write),
    .tile_id_value    (tile_id_value),
    .status_request   (status_request),
    .status_requester (status_requester),
    .status_pending   (status_pending),
    .cut_packets      (cut_packets),
    .overflow_flits   (overflow_flits),
    .occupancy        (occupancy)
  );

  tile_net_dma u_net_dma (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .send_valid         (send_valid),
    .send_ready         (send_ready),
    .send_address       (send_address),
    .send_length        (send_length),
    .send_sync          (send_sync),
    .send_tile          (send_tile),
    .send_fifo          (send_fifo),
    .send_busy          (send_busy),
    .receive_valid      (receive_valid),
    .receive_ready      (receive_ready),
    .receive_address    (receive_address),
    .receive_sync       (receive_sync),
    .receive_count      (receive_count),
    .receive_fifo       (receive_fifo),
    .receive_busy       (receive_busy),
    .smem_req_valid     (dma_req_valid),
    .smem_req_ready     (dma_req_ready),
    .smem_req_write     (dma_req_write),
    .smem_req_sync      (dma_req_sync),
    .smem_req_index     (dma_req_index),
    .smem_req_wdata     (dma_req_wdata),
    .smem_req_count     (dma_req_count),
    .smem_req_tag       (dma_req_tag),
    .smem_rsp_valid     (dma_rsp_valid),
    .smem_rsp_ok        (bank_rsp_ok),
    .smem_rsp_tag       (bank_rsp_tag),
    .smem_rsp_rdata     (bank_rsp_rdata),
    .pop_valid          (pop_valid),
    .pop_fifo           (pop_fifo),
    .pop_ready          (pop_ready),
    .flit_valid         (flit_valid),
    .flit_data          (flit_data),
    .flit_last          (flit_last),
    .flit_single        (flit_single),
    .packet_valid       (packet_valid),
    .packet_tile        (packet_tile),
    .packet_fifo        (packet_fifo),
    .packet_length      (packet_length),
    .packet_address     (packet_address),
    .packet_flit_select (packet_flit_select),
    .packet_flit        (packet_flit),
    .packet_done        (packet_done)
  );

  tile_net_tx u_net_tx (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .net_tx_valid       (tx_valid),
    .net_tx_head        (net_tx_head),
    .net_tx_class       (net_tx_class),
    .net_tx_flit        (net_tx_flit),
    .net_tx_credit      (net_tx_credit),
    .tile_id            (tile_id),
    .packet_valid       (packet_valid),
    .packet_tile        (packet_tile),
    .packet_fifo        (packet_fifo),
    .packet_length      (packet_length),
    .packet_address     (packet_address),
    .packet_flit_select (packet_flit_select),
    .packet_flit        (packet_flit),
    .packet_done        (packet_done),
    .status_valid       (status_valid),
    .status_destination (status_destination),
    .status_payload     (status_payload),
    .status_done        (status_done)
  );

  tile_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .start_in           (rx_start),
    .start_pc_in        (rx_start_pc),
    .halt_in            (rx_halt),
    .tile_id_write      (tile_id_write),
    .tile_id_value      (tile_id_value),
    .status_request     (status_request),
    .status_requester   (status_requester),
    .status_pending     (status_pending),
    .start              (core_start),
    .start_pc           (core_start_pc),
    .halt               (core_halt),
    .tile_id            (tile_id),
    .core_running       (core_running),
    .core_error         (core_error),
    .core_pc            (core_pc),
    .stray_beats        (stray_beats),
    .cut_packets        (cut_packets),
    .overflow_flits     (overflow_flits),
    .occupancy          (occupancy),
    .status_valid       (status_valid),
    .status_destination (status_destination),
    .status_payload     (status_payload),
    .status_done        (status_done)
  );

endmodule
