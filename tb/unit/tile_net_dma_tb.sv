// Network DMA and transmit unit testbench

module tile_net_dma_tb;
  import huasco_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  // Commands of the two cores
  logic [1:0]       send_valid = '0;
  logic [1:0]       send_ready;
  logic [1:0][9:0]  send_address = '0;
  logic [1:0][6:0]  send_length = '0;
  logic [1:0]       send_sync = '0;
  logic [1:0][6:0]  send_tile = '0;
  logic [1:0][3:0]  send_fifo = '0;
  logic [1:0]       send_busy;
  logic [1:0]       receive_valid = '0;
  logic [1:0]       receive_ready;
  logic [1:0][9:0]  receive_address = '0;
  logic [1:0]       receive_sync = '0;
  logic [1:0][6:0]  receive_count = '0;
  logic [1:0][3:0]  receive_fifo = '0;
  logic [1:0]       receive_busy;

  // Shared-memory ports
  logic [1:0]       smem_req_valid;
  logic [1:0]       smem_req_ready = '0;
  logic [1:0]       smem_req_write;
  logic [1:0]       smem_req_sync;
  logic [1:0][8:0]  smem_req_index;
  logic [1:0][63:0] smem_req_wdata;
  logic [1:0][6:0]  smem_req_count;
  logic [1:0][5:0]  smem_req_tag;
  logic [1:0]       smem_rsp_valid = '0;
  logic [1:0]       smem_rsp_ok = '0;
  logic [1:0][5:0]  smem_rsp_tag = '0;
  logic [1:0][63:0] smem_rsp_rdata = '0;

  // Between the units
  logic [1:0]        pop_valid;
  logic [1:0][3:0]   pop_fifo;
  logic [1:0]        pop_ready;
  logic [1:0]        flit_valid;
  logic [127:0]      flit_data;
  logic              flit_last;
  logic              flit_single;
  logic [1:0]        packet_valid;
  logic [1:0][6:0]   packet_tile;
  logic [1:0][3:0]   packet_fifo;
  logic [1:0][3:0]   packet_length;
  logic [1:0][9:0]   packet_address;
  logic [1:0][1:0]   packet_flit_select;
  logic [1:0][127:0] packet_flit;
  logic [1:0]        packet_done;
  logic [1:0]        rx_imem_write;
  logic [7:0]        rx_imem_address;
  logic [63:0]       rx_imem_data;
  logic [1:0]        rx_start;
  logic [7:0]        rx_start_pc;
  logic [1:0]        rx_halt;
  logic              tile_id_write;
  logic [6:0]        tile_id_value;
  logic              status_request;
  logic [6:0]        status_requester;
  logic              status_pending;
  logic [1:0]        core_start;
  logic [7:0]        core_start_pc;
  logic [1:0]        core_halt;
  logic [6:0]        tile_id;
  logic [7:0]        cut_packets;
  logic [7:0]        overflow_flits;
  logic [7:0]        occupancy;
  logic              status_valid;
  logic [6:0]        status_destination;
  logic [127:0]      status_payload;
  logic              status_done;

  // Link
  logic              net_tx_valid;
  logic              net_tx_head;
  logic              net_tx_class;
  logic [127:0]      net_tx_flit;
  logic [1:0]        net_tx_credit = '0;
  logic              net_rx_valid = 1'b0;
  logic              net_rx_head = 1'b0;
  logic              net_rx_class = 1'b0;
  logic [127:0]      net_rx_flit = '0;
  logic [1:0]        net_rx_credit;

  // Status sources of the cores
  localparam logic [1:0]      CORE_RUNNING = 2'b10;
  localparam logic [1:0][3:0] CORE_ERROR   = {4'd0, 4'd3};
  localparam logic [1:0][7:0] CORE_PC      = {8'h44, 8'h33};
  localparam logic [1:0][7:0] STRAY_BEATS  = {8'd7, 8'd5};

  tile_net_dma u_dma (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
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
    .smem_req_valid     (smem_req_valid),
    .smem_req_ready     (smem_req_ready),
    .smem_req_write     (smem_req_write),
    .smem_req_sync      (smem_req_sync),
    .smem_req_index     (smem_req_index),
    .smem_req_wdata     (smem_req_wdata),
    .smem_req_count     (smem_req_count),
    .smem_req_tag       (smem_req_tag),
    .smem_rsp_valid     (smem_rsp_valid),
    .smem_rsp_ok        (smem_rsp_ok),
    .smem_rsp_tag       (smem_rsp_tag),
    .smem_rsp_rdata     (smem_rsp_rdata),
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

  tile_net_tx u_tx (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .net_tx_valid       (net_tx_valid),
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

  tile_net_rx u_rx (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .net_rx_valid     (net_rx_valid),
    .net_rx_head      (net_rx_head),
    .net_rx_class     (net_rx_class),
    .net_rx_flit      (net_rx_flit),
    .net_rx_credit    (net_rx_credit),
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

  tile_config u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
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
    .core_running       (CORE_RUNNING),
    .core_error         (CORE_ERROR),
    .core_pc            (CORE_PC),
    .stray_beats        (STRAY_BEATS),
    .cut_packets        (cut_packets),
    .overflow_flits     (overflow_flits),
    .occupancy          (occupancy),
    .status_valid       (status_valid),
    .status_destination (status_destination),
    .status_payload     (status_payload),
    .status_done        (status_done)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("  ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Shared memory: two banks that grant at random and answer three cycles later.
  // Synchronized accesses follow the attribute rules and are refused otherwise. With
  // store_skip set, a bank grants nothing in the cycle after a store, as the tile's
  // banks do.
  logic [63:0] memory [1024];
  bit          word_valid [1024];
  int          word_count [1024];
  int          grant_percent = 60;
  int          refusals = 0;
  bit          store_skip = 0;
  bit          skipped [2];

  typedef struct {
    bit          valid;
    bit          ok;
    logic [5:0]  tag;
    logic [63:0] data;
  } answer_t;

  answer_t answer_stage [2][2];

  always @(negedge clk) begin
    for (int b = 0; b < 2; b++) smem_req_ready[b] = !skipped[b] && ($urandom % 100) < grant_percent;
  end

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      automatic answer_t answer = '{valid: 0, ok: 0, tag: '0, data: '0};
      skipped[b] = store_skip && smem_req_valid[b] && smem_req_ready[b] && smem_req_write[b];
      if (rst_n && smem_req_valid[b] && smem_req_ready[b]) begin
        automatic int address = {smem_req_index[b], 1'(b)};
        answer.valid = 1;
        answer.tag = smem_req_tag[b];
        if (!smem_req_write[b]) begin
          answer.ok = !smem_req_sync[b] || word_valid[address];
          if (answer.ok) begin
            answer.data = memory[address];
            if (smem_req_sync[b]) begin
              word_count[address]--;
              if (word_count[address] == 0) word_valid[address] = 0;
            end
          end
        end else begin
          answer.ok = !smem_req_sync[b] || !word_valid[address];
          if (answer.ok) begin
            memory[address] = smem_req_wdata[b];
            if (smem_req_sync[b]) begin
              word_count[address] = int'(smem_req_count[b]);
              word_valid[address] = smem_req_count[b] != 0;
            end
          end
        end
        if (!answer.ok) refusals++;
      end
      smem_rsp_valid[b] <= answer_stage[b][1].valid;
      smem_rsp_ok[b]    <= answer_stage[b][1].ok;
      smem_rsp_tag[b]   <= answer_stage[b][1].tag;
      smem_rsp_rdata[b] <= answer_stage[b][1].valid ? answer_stage[b][1].data : 64'hbad;
      answer_stage[b][1] <= answer_stage[b][0];
      answer_stage[b][0] <= answer;
    end
  end

  task automatic fill(input int address, input int length, input bit valid, input int count);
    for (int i = 0; i < length; i++) begin
      automatic int a = (address + i) % 1024;
      memory[a] = {16'(a), 16'(cycle), $urandom};
      word_valid[a] = valid;
      word_count[a] = count;
    end
  endtask

  // Link partner: forwards data packets back into the receive unit, answers
  // configuration packets itself, and gives the transmitter its credits
  typedef struct {
    logic [127:0] header;
    logic [63:0]  words[$];
  } packet_t;

  typedef struct {
    logic         head;
    logic [127:0] flit;
  } flit_t;

  packet_t expected [16][$];
  packet_t replies[$];
  flit_t   to_rx [2][$];
  int      space [2];
  int      rx_credits [2];
  bit      link_up = 0;
  int      tx_packets = 0;
  int      tx_flits = 0;

  // Packet being received from the transmitter
  bit           in_packet = 0;
  logic         in_class;
  logic [127:0] in_header;
  int           in_flits;
  int           in_got;
  logic [63:0]  in_words[$];

  always @(negedge clk) begin
    for (int c = 0; c < 2; c++) begin
      net_tx_credit[c] = link_up && space[c] > 0;
      if (net_tx_credit[c]) space[c]--;
    end
  end

  always @(posedge clk) begin
    if (net_tx_valid) begin
      tx_flits++;
      if (net_tx_head) begin
        if (in_packet) fail("transmitter started a packet inside another");
        in_packet = 1;
        in_class  = net_tx_class;
        in_header = net_tx_flit;
        in_flits  = (int'(net_tx_flit[105:98]) + 1) / 2;
        in_got    = 0;
        in_words.delete();
        if (net_tx_flit[116:110] !== tile_id) fail($sformatf("source tile %0d, tile ID %0d", net_tx_flit[116:110], tile_id));
      end else begin
        if (!in_packet) fail("payload flit outside a packet");
        if (net_tx_class !== in_class) fail("flit class changed inside a packet");
        // A status reply fills its one flit, data packets leave an absent word 0
        in_words.push_back(net_tx_flit[63:0]);
        if (in_class == CLASS_CONFIG || in_words.size() < int'(in_header[105:98])) in_words.push_back(net_tx_flit[127:64]);
        else if (net_tx_flit[127:64] !== 64'd0) fail("absent word not 0");
        in_got++;
      end
      if (net_tx_class == CLASS_DATA) begin
        automatic flit_t item = '{head: net_tx_head, flit: net_tx_flit};
        to_rx[0].push_back(item);
      end else begin
        space[1]++;
      end
      if (in_packet && in_got == in_flits) begin
        in_packet = 0;
        tx_packets++;
        check_packet();
      end
    end
  end

  task automatic check_packet();
    automatic packet_t item;
    automatic int fifo = int'(in_header[109:106]);
    if (in_class == CLASS_CONFIG) begin
      item.header = in_header;
      item.words = in_words;
      replies.push_back(item);
      return;
    end
    if (in_header[127:124] !== KIND_DATA) fail("data packet of another kind");
    if (expected[fifo].size() == 0) begin
      fail($sformatf("unexpected packet to FIFO ID %0d", fifo));
      return;
    end
    item = expected[fifo].pop_front();
    if (in_header[123:88] !== item.header[123:88]) fail($sformatf("header %h, expected %h", in_header[123:88], item.header[123:88]));
    for (int w = 0; w < item.words.size(); w++) begin
      if (in_words[w] !== item.words[w]) fail($sformatf("FIFO ID %0d word %0d: %h, expected %h", fifo, w, in_words[w], item.words[w]));
    end
  endtask

  always @(negedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst_n && net_rx_credit[c]) rx_credits[c]++;
    end
    net_rx_valid = 1'b0;
    for (int c = 1; c >= 0; c--) begin
      if (!net_rx_valid && to_rx[c].size() != 0 && rx_credits[c] > 0) begin
        automatic flit_t item = to_rx[c].pop_front();
        rx_credits[c]--;
        if (c == 0) space[0]++;
        net_rx_valid = 1'b1;
        net_rx_head  = item.head;
        net_rx_class = 1'(c);
        net_rx_flit  = item.flit;
      end
    end
  end

  task automatic bring_link_up();
    space[0] = 12;
    space[1] = 4;
    link_up = 1;
  endtask

  function automatic logic [127:0] header(input logic [3:0] kind, input logic [6:0] destination,
                                          input logic [6:0] source, input logic [3:0] fifo,
                                          input logic [7:0] length, input logic [9:0] address,
                                          input logic [6:0] tile = '0);
    logic [127:0] flit = '0;
    flit[127:124] = kind;
    flit[123:117] = destination;
    flit[116:110] = source;
    flit[109:106] = fifo;
    flit[105:98]  = length;
    flit[97:88]   = address;
    flit[87:81]   = tile;
    return flit;
  endfunction

  task automatic inject(input logic [127:0] flit);
    automatic flit_t item = '{head: 1'b1, flit: flit};
    to_rx[1].push_back(item);
  endtask

  // Latency of each command, from the cycle in which it is taken to the first cycle
  // with busy low. Busy must be high in the cycle after the command is taken.
  int send_taken [2] = '{-1, -1};
  int receive_taken [2] = '{-1, -1};
  int send_latency [2];
  int receive_latency [2];

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        send_taken[c] = -1;
        receive_taken[c] = -1;
      end
      if (send_taken[c] >= 0 && !send_busy[c]) begin
        if (cycle == send_taken[c] + 1) fail($sformatf("core %0d: send_busy low in the cycle after the command", c));
        send_latency[c] = cycle - send_taken[c];
        send_taken[c] = -1;
      end
      if (receive_taken[c] >= 0 && !receive_busy[c]) begin
        if (cycle == receive_taken[c] + 1) fail($sformatf("core %0d: receive_busy low in the cycle after the command", c));
        receive_latency[c] = cycle - receive_taken[c];
        receive_taken[c] = -1;
      end
      if (rst_n && send_valid[c] && send_ready[c]) send_taken[c] = cycle;
      if (rst_n && receive_valid[c] && receive_ready[c]) receive_taken[c] = cycle;
    end
  end

  // Core commands
  task automatic send(input int core, input int address, input int length, input bit sync,
                      input int tile, input int fifo);
    for (int k = 0; k * 8 < length; k++) begin
      automatic packet_t item;
      automatic int words = length - 8 * k > 8 ? 8 : length - 8 * k;
      item.header = header(KIND_DATA, 7'(tile), tile_id, 4'(fifo), 8'(words), 10'(address + 8 * k));
      for (int w = 0; w < words; w++) item.words.push_back(memory[(address + 8 * k + w) % 1024]);
      expected[fifo].push_back(item);
    end
    @(negedge clk);
    send_valid[core]   = 1'b1;
    send_address[core] = 10'(address);
    send_length[core]  = 7'(length);
    send_sync[core]    = sync;
    send_tile[core]    = 7'(tile);
    send_fifo[core]    = 4'(fifo);
    do @(posedge clk); while (!send_ready[core]);
    @(negedge clk);
    send_valid[core] = 1'b0;
  endtask

  task automatic receive(input int core, input int address, input bit sync, input int count,
                         input int fifo);
    @(negedge clk);
    receive_valid[core]   = 1'b1;
    receive_address[core] = 10'(address);
    receive_sync[core]    = sync;
    receive_count[core]   = 7'(count);
    receive_fifo[core]    = 4'(fifo);
    do @(posedge clk); while (!receive_ready[core]);
    @(negedge clk);
    receive_valid[core] = 1'b0;
  endtask

  task automatic wait_idle(input int limit = 3000);
    int waited = 0;
    @(negedge clk);
    while ((send_busy != 2'b00 || receive_busy != 2'b00 || to_rx[0].size() != 0 || in_packet)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited == limit) fail("engines did not finish");
  endtask

  // Receive packet after packet of one FIFO ID into consecutive words
  task automatic receive_words(input int core, input int address, input int length, input bit sync,
                               input int count, input int fifo);
    for (int k = 0; k * 8 < length; k++) begin
      receive(core, address + 8 * k, sync, count, fifo);
      do @(negedge clk); while (receive_busy[core]);
    end
  endtask

  task automatic compare(input string name, input int source, input int destination, input int length);
    int bad = 0;
    for (int i = 0; i < length; i++) begin
      if (memory[(destination + i) % 1024] !== memory[(source + i) % 1024]) bad++;
    end
    if (bad != 0) fail($sformatf("%s: %0d of %0d received words differ", name, bad, length));
  endtask

  task automatic reset_units();
    @(negedge clk);
    rst_n = 1'b0;
    link_up = 0;
    @(negedge clk);
    for (int f = 0; f < 16; f++) expected[f].delete();
    replies.delete();
    to_rx[0].delete();
    to_rx[1].delete();
    space[0] = 0;
    space[1] = 0;
    rx_credits[0] = 0;
    rx_credits[1] = 0;
    in_packet = 0;
    tx_packets = 0;
    tx_flits = 0;
    send_valid = '0;
    receive_valid = '0;
    for (int a = 0; a < 1024; a++) begin
      word_valid[a] = 0;
      word_count[a] = 0;
    end
    wait_cycles(5);
    rst_n = 1'b1;
  endtask

  task automatic check_clean(input string name);
    for (int f = 0; f < 16; f++) begin
      if (expected[f].size() != 0) fail($sformatf("%s: %0d packets to FIFO ID %0d never sent", name, expected[f].size(), f));
    end
    if (occupancy !== 8'd0) fail($sformatf("%s: %0d receive entries left", name, occupancy));
  endtask

  // Tests
  task automatic test_credits();
    $display("test credits: no flit before the credits of the whole packet are there");
    reset_units();
    if (net_tx_valid !== 1'b0) fail("valid driven after reset");
    fill(10'h040, 1, 0, 0);
    send(0, 10'h040, 1, 0, 5, 1);
    wait_cycles(30);
    if (tx_flits != 0) fail("flit sent without credits");
    @(negedge clk);
    space[0] = 1;
    link_up = 1;
    wait_cycles(20);
    if (tx_flits != 0) fail("packet of 2 flits sent with 1 credit");
    space[0] = 1;
    wait_cycles(20);
    if (tx_packets != 1) fail($sformatf("%0d packets sent with 2 credits", tx_packets));
    bring_link_up();
    receive(1, 10'h050, 0, 0, 1);
    wait_idle();
    compare("credits", 10'h040, 10'h050, 1);
    check_clean("credits");
  endtask

  task automatic test_sends();
    $display("test sends: 1, 8, 9 and 64 words, plain, with address wrap");
    reset_units();
    bring_link_up();
    fill(0, 1024, 0, 0);
    send(0, 10'h3FF, 1, 0, 20, 1);
    send(0, 10'h100, 8, 0, 20, 1);
    send(1, 10'h200, 64, 0, 21, 2);
    send(0, 10'h3FC, 9, 0, 20, 1);
    receive_words(1, 10'h020, 1, 0, 0, 1);
    receive_words(1, 10'h021, 8, 0, 0, 1);
    receive_words(1, 10'h029, 9, 0, 0, 1);
    receive_words(0, 10'h280, 64, 0, 0, 2);
    wait_idle();
    compare("send 1", 10'h3FF, 10'h020, 1);
    compare("send 8", 10'h100, 10'h021, 8);
    compare("send 9", 10'h3FC, 10'h029, 9);
    compare("send 64", 10'h200, 10'h280, 64);
    check_clean("sends");
    if (tx_packets != 12) fail($sformatf("%0d packets sent, expected 12", tx_packets));
    $display("  %0d packets sent", tx_packets);
  endtask

  task automatic test_sync();
    int sent;
    $display("test sync: a blocked word holds its own send only, then is retried");
    reset_units();
    bring_link_up();
    fill(10'h080, 8, 1, 1);
    fill(10'h300, 8, 0, 0);
    word_valid[10'h083] = 0;
    refusals = 0;
    tx_packets = 0;
    send(0, 10'h080, 8, 1, 30, 3);
    send(1, 10'h300, 8, 0, 31, 4);
    wait_cycles(80);
    sent = tx_packets;
    if (sent != 1) fail($sformatf("%0d packets sent while one word was invalid", sent));
    if (expected[4].size() != 0) fail("the other core's send was held up");
    if (refusals == 0) fail("no access was refused");
    word_valid[10'h083] = 1;
    word_count[10'h083] = 1;
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      if (word_valid[10'h080 + i]) fail($sformatf("word %0d still valid after its synchronized load", i));
    end
    // A synchronized receive waits until its word is invalid
    fill(10'h0C0, 8, 0, 0);
    word_valid[10'h0C5] = 1;
    word_count[10'h0C5] = 1;
    receive(1, 10'h0C0, 1, 2, 3);
    receive(0, 10'h0E0, 0, 0, 4);
    wait_cycles(80);
    if (receive_busy[1] !== 1'b1) fail("synchronized receive finished over a valid word");
    if (receive_busy[0] !== 1'b0) fail("the other core's receive was held up");
    word_valid[10'h0C5] = 0;
    wait_idle();
    for (int i = 0; i < 8; i++) begin
      if (!word_valid[10'h0C0 + i] || word_count[10'h0C0 + i] != 2) fail($sformatf("received word %0d not valid with count 2", i));
    end
    compare("sync receive", 10'h080, 10'h0C0, 8);
    compare("plain receive", 10'h300, 10'h0E0, 8);
    check_clean("sync");
    $display("  %0d accesses refused and retried", refusals);
  endtask

  task automatic test_status();
    logic [127:0] payload;
    $display("test status: tile ID, then a status request during sends of both cores");
    reset_units();
    bring_link_up();
    inject(header(KIND_TILE_ID, 7'd0, 7'd1, 4'd0, 8'd0, 10'd0, 7'h2A));
    wait_cycles(10);
    if (tile_id !== 7'h2A) fail($sformatf("tile ID %h", tile_id));
    fill(10'h100, 64, 0, 0);
    send(0, 10'h100, 32, 0, 40, 6);
    send(1, 10'h120, 32, 0, 41, 7);
    inject(header(KIND_STATUS_REQ, 7'd0, 7'h21, 4'd0, 8'd0, 10'd0));
    receive_words(0, 10'h200, 32, 0, 0, 6);
    receive_words(1, 10'h240, 32, 0, 0, 7);
    wait_idle();
    compare("status sends 0", 10'h100, 10'h200, 32);
    compare("status sends 1", 10'h120, 10'h240, 32);
    if (replies.size() != 1) begin
      fail($sformatf("%0d status replies", replies.size()));
    end else begin
      payload = '0;
      payload[0]     = CORE_RUNNING[0];
      payload[8]     = CORE_RUNNING[1];
      payload[7:4]   = CORE_ERROR[0];
      payload[15:12] = CORE_ERROR[1];
      payload[23:16] = CORE_PC[0];
      payload[31:24] = CORE_PC[1];
      payload[39:32] = STRAY_BEATS[0];
      payload[47:40] = STRAY_BEATS[1];
      payload[78:72] = 7'h2A;
      if (replies[0].header !== header(KIND_STATUS_REPLY, 7'h21, 7'h2A, 4'd0, 8'd1, 10'd0))
        fail($sformatf("reply header %h", replies[0].header));
      // Occupancy depends on when the reply left, so check only its range
      payload[71:64] = replies[0].words[1][7:0];
      if (payload[71:64] > 8'd128) fail($sformatf("occupancy %0d in the reply", payload[71:64]));
      if (replies[0].words[0] !== payload[63:0] || replies[0].words[1] !== payload[127:64])
        fail($sformatf("reply payload %h%h, expected %h", replies[0].words[1], replies[0].words[0], payload));
    end
    if (status_pending !== 1'b0) fail("status still pending after the reply");
    check_clean("status");
  endtask

  task automatic test_reset_in_traffic();
    $display("test reset_in_traffic: reset during a 64-word send, then a send at once");
    reset_units();
    bring_link_up();
    fill(0, 1024, 0, 0);
    send(0, 10'h000, 64, 0, 50, 8);
    wait_cycles(25);
    reset_units();
    if (net_tx_valid !== 1'b0 || send_busy !== 2'b00 || receive_busy !== 2'b00) fail("units busy after reset");
    bring_link_up();
    send(1, 10'h010, 3, 0, 51, 9);
    receive_words(0, 10'h300, 3, 0, 0, 9);
    wait_idle();
    compare("after reset", 10'h010, 10'h300, 3);
    check_clean("reset_in_traffic");
  endtask

  // Queue 8-word packets through the link, one for each FIFO ID from fifo up
  task automatic queue_packets(input int address, input int fifo, input int count);
    for (int i = 0; i < count; i++) send(i % 2, address + 8 * i, 8, 0, 90, fifo + i);
    wait_idle();
    wait_cycles(4);
  endtask

  // Sends and receives of 8 words, as in the workload: synchronized, with the packet
  // already queued and the banks always granting. Alone, a receive must finish within
  // 12 cycles and a send within 14. When a bank skips the cycle after each store, as
  // the tile's banks do, a receive's last three stores to each bank wait one cycle
  // more each. Together, the four engines share the DMA's one port to each bank,
  // which then carries 16 words instead of 4 (8 of them stores), and the second
  // packet waits for the first on the link.
  localparam int RECEIVE_CYCLES = 12;
  localparam int SEND_CYCLES    = 14;
  localparam int SKIP_CYCLES    = 3;
  localparam int SHARED_CYCLES  = 12;
  localparam int SHARED_SKIP    = 8;
  localparam int LINK_CYCLES    = 5;

  task automatic test_latency();
    int    alone_send;
    int    alone_receive;
    int    receive_limit;
    int    send_limit;
    string mode;
    $display("test latency: 8-word synchronized sends and receives, the banks always granting");
    reset_units();
    bring_link_up();
    grant_percent = 100;
    fill(10'h200, 256, 0, 0);
    for (int skip = 0; skip < 2; skip++) begin
      store_skip = skip[0];
      fill(0, 10'h080, 1, 1);
      // Alone
      queue_packets(10'h000, 1, 1);
      send(0, 10'h010, 8, 1, 90, 2);
      wait_idle();
      wait_cycles(1);
      alone_send = send_latency[0];
      receive(1, 10'h200 + 64 * skip, 1, 1, 1);
      wait_idle();
      wait_cycles(1);
      alone_receive = receive_latency[1];
      // Both cores send and receive at once
      queue_packets(10'h020, 3, 2);
      fork
        send(0, 10'h040, 8, 1, 90, 5);
        send(1, 10'h048, 8, 1, 90, 6);
        receive(0, 10'h210 + 64 * skip, 1, 1, 3);
        receive(1, 10'h218 + 64 * skip, 1, 1, 4);
      join
      wait_idle();
      wait_cycles(1);
      mode = skip ? "skip after a store" : "every cycle granted";
      $display("  %s: alone, send %0d and receive %0d cycles; together, sends %0d and %0d, receives %0d and %0d",
               mode, alone_send, alone_receive, send_latency[0], send_latency[1], receive_latency[0], receive_latency[1]);
      receive_limit = RECEIVE_CYCLES + skip * SKIP_CYCLES;
      if (alone_receive > receive_limit) fail($sformatf("receive alone took %0d cycles, more than %0d", alone_receive, receive_limit));
      if (alone_send > SEND_CYCLES) fail($sformatf("send alone took %0d cycles, more than %0d", alone_send, SEND_CYCLES));
      receive_limit = RECEIVE_CYCLES + SHARED_CYCLES + skip * SHARED_SKIP;
      send_limit = SEND_CYCLES + SHARED_CYCLES + LINK_CYCLES + skip * SHARED_SKIP;
      for (int c = 0; c < 2; c++) begin
        if (receive_latency[c] > receive_limit) fail($sformatf("core %0d: receive beside the others took %0d cycles, more than %0d", c, receive_latency[c], receive_limit));
        if (send_latency[c] > send_limit) fail($sformatf("core %0d: send beside the others took %0d cycles, more than %0d", c, send_latency[c], send_limit));
      end
      // Drain the packets of the sends and compare every received word
      receive_words(0, 10'h220 + 64 * skip, 8, 1, 1, 2);
      receive_words(1, 10'h228 + 64 * skip, 8, 1, 1, 5);
      receive_words(0, 10'h230 + 64 * skip, 8, 1, 1, 6);
      wait_idle();
      compare("latency receive alone", 10'h000, 10'h200 + 64 * skip, 8);
      compare("latency receive 0", 10'h020, 10'h210 + 64 * skip, 8);
      compare("latency receive 1", 10'h028, 10'h218 + 64 * skip, 8);
      compare("latency send alone", 10'h010, 10'h220 + 64 * skip, 8);
      compare("latency send 0", 10'h040, 10'h228 + 64 * skip, 8);
      compare("latency send 1", 10'h048, 10'h230 + 64 * skip, 8);
    end
    store_skip = 0;
    grant_percent = 60;
    check_clean("latency");
  endtask

  task automatic test_throughput();
    int started;
    $display("test throughput: 64 words from core 0 to core 1 with the banks always granting");
    reset_units();
    bring_link_up();
    grant_percent = 100;
    fill(0, 1024, 0, 0);
    started = cycle;
    send(0, 10'h000, 64, 0, 80, 13);
    receive_words(1, 10'h100, 64, 0, 0, 13);
    $display("  64 words sent and received in %0d cycles", cycle - started);
    wait_idle();
    compare("throughput", 10'h000, 10'h100, 64);
    grant_percent = 60;
    check_clean("throughput");
  endtask

  task automatic test_shared_fifo();
    int found [6];
    $display("test shared_fifo: both cores receive one FIFO ID, each packet reaches exactly one");
    reset_units();
    bring_link_up();
    fill(0, 1024, 0, 0);
    send(0, 10'h100, 48, 0, 70, 12);
    fork
      for (int i = 0; i < 3; i++) receive_words(0, 10'h200 + 16 * i, 8, 0, 0, 12);
      for (int i = 0; i < 3; i++) receive_words(1, 10'h208 + 16 * i, 8, 0, 0, 12);
    join
    wait_idle();
    for (int k = 0; k < 6; k++) found[k] = 0;
    for (int slot = 0; slot < 6; slot++) begin
      automatic int destination = 10'h200 + 16 * (slot / 2) + 8 * (slot % 2);
      for (int k = 0; k < 6; k++) begin
        automatic bit same = 1;
        for (int w = 0; w < 8; w++) same &= memory[destination + w] === memory[10'h100 + 8 * k + w];
        if (same) found[k]++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (found[k] != 1) fail($sformatf("packet %0d received %0d times", k, found[k]));
    end
    check_clean("shared_fifo");
  endtask

  task automatic test_random();
    $display("test random: both cores send and receive at random lengths, banks grant 30 percent");
    reset_units();
    bring_link_up();
    grant_percent = 30;
    fill(0, 1024, 0, 0);
    for (int round = 0; round < 6; round++) begin
      int length0 = 1 + $urandom % 64;
      int length1 = 1 + $urandom % 64;
      send(0, 10'h000 + 64 * round, length0, 0, 60, 10);
      send(1, 10'h200 + 64 * round, length1, 0, 61, 11);
      fork
        receive_words(1, 10'h180 + round, length0, 0, 0, 10);
        receive_words(0, 10'h380 + round, length1, 0, 0, 11);
      join
      wait_idle();
      compare("random core 0", 10'h000 + 64 * round, 10'h180 + round, length0);
      compare("random core 1", 10'h200 + 64 * round, 10'h380 + round, length1);
    end
    grant_percent = 60;
    check_clean("random");
    $display("  %0d packets sent", tx_packets);
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("tile_net_dma_tb PASS");
    end else begin
      $display("tile_net_dma_tb FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    test_credits();
    test_sends();
    test_sync();
    test_status();
    test_reset_in_traffic();
    test_shared_fifo();
    test_throughput();
    test_latency();
    test_random();
    finish_bench();
  end

  // Stop a hung run
  initial begin
    #200000;
    fail("watchdog: the bench did not finish");
    finish_bench();
  end

endmodule
