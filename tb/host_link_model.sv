`timescale 1ns / 1ps

module host_link_model (
    output logic       rx_clk,
    output logic [3:0] rx_data,
    output logic       rx_valid,
    input  logic       rx_ready,
    input  logic       tx_clk,
    input  logic [3:0] tx_data,
    input  logic       tx_valid
);

  localparam real PERIOD_NS = 40.0;
  localparam real INPUT_DELAY_NS = 16.0;
  localparam int LARGEST_PAYLOAD = 34;

  typedef logic [7:0] byte_queue [$];

  logic ready_seen = '0;
  logic ready_at_start = '0;
  longint rx_cycle = 0;
  longint first_nibble_cycle = 0;
  longint last_nibble_cycle = 0;
  int packets_started = 0;

  logic [7:0] reply_address [$];
  logic [31:0] reply_data [$];
  logic [39:0] link_quality [$];
  logic [7:0] received_bytes [2][$];
  int received_lengths [2][$];
  int damaged_packets = 0;
  int unknown_packets = 0;
  int short_gaps = 0;
  int idle_cycles = 3;
  bit tx_active = '0;

  // a low phase lengthened once by stretch_ns moves every later edge against clk
  real stretch_ns = 0.0;

  initial begin
    rx_clk = 1'b0;
    rx_valid = 1'b0;
    rx_data = 4'h0;
    #(3.3);
    forever begin
      #(PERIOD_NS / 2.0);
      rx_clk = ~rx_clk;
      if (!rx_clk && stretch_ns > 0.0) begin
        #(stretch_ns);
        stretch_ns = 0.0;
      end
    end
  end

  always @(posedge rx_clk) rx_cycle++;

  // outputs are valid 20 ns after the launching edge

  always @(negedge tx_clk) ready_seen = rx_ready;

  // packets

  function automatic logic [15:0] crc16(input byte_queue data, input int count);
    logic [15:0] value = 16'hFFFF;
    for (int k = 0; k < count; k++) begin
      value = value ^ {data[k], 8'h00};
      for (int b = 0; b < 8; b++) begin
        value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
      end
    end
    return value;
  endfunction

  function automatic byte_queue packet(input logic [7:0] kind, input byte_queue payload);
    byte_queue data;
    logic [15:0] check;
    data.push_back(kind);
    data.push_back(8'(payload.size()));
    foreach (payload[k]) data.push_back(payload[k]);
    check = crc16(data, data.size());
    data.push_back(check[15:8]);
    data.push_back(check[7:0]);
    return data;
  endfunction

  // driver: data change 16 ns after the rising edge, sampled by the chip on the next one

  task automatic send(input byte_queue data, input bit wait_ready = 1'b1, input int nibbles = -1,
                      input int idle_cycles = 1);
    int count = nibbles < 0 ? 2 * data.size() : nibbles;
    repeat (idle_cycles) @(posedge rx_clk);
    if (wait_ready) begin
      while (!ready_seen) @(posedge rx_clk);
    end
    ready_at_start = ready_seen;
    for (int k = 0; k < count; k++) begin
      #(INPUT_DELAY_NS);
      if (k == 0) begin
        first_nibble_cycle = rx_cycle;
        packets_started++;
      end
      rx_valid = 1'b1;
      if (k / 2 < data.size()) rx_data = k % 2 == 0 ? data[k / 2][3:0] : data[k / 2][7:4];
      else rx_data = 4'($urandom);
      @(posedge rx_clk);
    end
    #(INPUT_DELAY_NS);
    last_nibble_cycle = rx_cycle;
    rx_valid = 1'b0;
    rx_data = 4'($urandom);
  endtask

  task automatic send_packet(input logic [7:0] kind, input byte_queue payload, input bit wait_ready = 1'b1,
                             input int idle_cycles = 1);
    send(packet(kind, payload), wait_ready, -1, idle_cycles);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    send_packet(8'h01, '{address, value[7:0], value[15:8], value[23:16], value[31:24]});
  endtask

  task automatic request_register(input logic [7:0] address);
    send_packet(8'h02, '{address});
  endtask

  task automatic wait_reply(output logic [7:0] address, output logic [31:0] value, output bit ok,
                            input int timeout_cycles = 3000);
    int waited = 0;
    while (reply_address.size() == 0 && waited < timeout_cycles) begin
      @(posedge rx_clk);
      waited++;
    end
    ok = reply_address.size() != 0;
    if (ok) begin
      address = reply_address.pop_front();
      value = reply_data.pop_front();
    end
  endtask

  task automatic table_write(input logic [7:0] select, input logic [7:0] start, input logic [31:0] words [8],
                             input int count = 8);
    byte_queue payload;
    payload.push_back(select);
    payload.push_back(start);
    for (int k = 0; k < count; k++) begin
      payload.push_back(words[k][7:0]);
      payload.push_back(words[k][15:8]);
      payload.push_back(words[k][23:16]);
      payload.push_back(words[k][31:24]);
    end
    send_packet(8'h03, payload);
  endtask

  task automatic link_control(input logic [7:0] kind, input int idle_cycles = 1);
    byte_queue none;
    send_packet(kind, none, 1'b0, idle_cycles);
  endtask

  // monitor: samples 20 ns after the launching edge

  byte_queue incoming;
  logic [3:0] low_nibble = '0;
  int nibble_count = 0;
  bit idle_seen = '0;

  // the transmitter leaves valid low for at least three cycles between packets
  always @(negedge tx_clk) begin
    // tx_valid is undefined until the chip's reset has acted, so listening starts once it reads low
    if (!idle_seen) begin
      idle_seen = !tx_valid;
    end else if (tx_valid) begin
      if (nibble_count == 0 && idle_cycles < 3) short_gaps++;
      idle_cycles = 0;
      if (nibble_count % 2 == 0) low_nibble = tx_data;
      else incoming.push_back({tx_data, low_nibble});
      nibble_count++;
      tx_active = 1'b1;
    end else begin
      idle_cycles++;
      if (nibble_count != 0) begin
        finish_packet();
        nibble_count = 0;
        incoming.delete();
        tx_active = 1'b0;
      end
    end
  end

  task automatic finish_packet();
    int length;
    if (nibble_count % 2 != 0 || incoming.size() < 4) begin
      damaged_packets++;
      return;
    end
    length = incoming[1];
    if (length > LARGEST_PAYLOAD || incoming.size() != length + 4) begin
      damaged_packets++;
      return;
    end
    if (crc16(incoming, length + 2) != {incoming[length + 2], incoming[length + 3]}) begin
      damaged_packets++;
      return;
    end
    case (incoming[0])
      8'h82: begin
        if (length != 5) begin
          unknown_packets++;
        end else begin
          reply_address.push_back(incoming[2]);
          reply_data.push_back({incoming[6], incoming[5], incoming[4], incoming[3]});
        end
      end
      8'h90, 8'h91: begin
        for (int k = 0; k < length; k++) received_bytes[incoming[0][0]].push_back(incoming[2 + k]);
        received_lengths[incoming[0][0]].push_back(length);
      end
      8'hA0: begin
        if (length != 5) unknown_packets++;
        else link_quality.push_back({incoming[2], incoming[3], incoming[4], incoming[5], incoming[6]});
      end
      default: unknown_packets++;
    endcase
  endtask

endmodule
