module ceq_port_registers
  import ceq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    cfg_req,
  input  logic                    cfg_we,
  input  logic [9:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  input  logic                    count_enqueue,
  input  logic                    count_hit,
  input  logic                    count_full,
  input  logic                    count_dequeue,
  input  logic                    count_drop,
  input  logic [4:0]              drop_queue,
  input  logic [4:0]              next_drop_queue,

  input  logic [QUEUES-1:0][10:0] counts,
  output logic [QUEUES-1:0][10:0] limits
);

  // request registered at the pins, and held for a cycle when a drop counter write meets a drop
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        request_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req || request_held;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // address decode
  logic       port_space;
  logic       queue_exists;
  logic [4:0] queue;
  logic       write;
  logic       write_limit;
  logic       write_drops;
  logic       write_enqueues;
  logic       write_hits;
  logic       write_full_buckets;
  logic       write_dequeues;

  assign port_space = request_address[9:7] == 3'd0;
  assign queue = request_address[4:0];
  assign queue_exists = 6'(queue) < 6'(QUEUES);
  assign write = request && request_write && port_space;
  assign write_limit = write && request_address[6:5] == 2'd0 && queue_exists;
  assign write_drops = write && request_address[6:5] == 2'd1 && queue_exists && !count_drop;
  assign request_held = request && request_write && port_space && request_address[6:5] == 2'd1 && queue_exists && count_drop;
  assign write_enqueues = write && request_address[6:0] == 7'h60;
  assign write_hits = write && request_address[6:0] == 7'h61;
  assign write_full_buckets = write && request_address[6:0] == 7'h62;
  assign write_dequeues = write && request_address[6:0] == 7'h63;

  // port counters, where a write wins over an event in the same cycle
  logic [31:0] enqueues;
  logic [31:0] hits;
  logic [31:0] full_buckets;
  logic [31:0] dequeues;

  ceq_port_counter u_enqueues (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(count_enqueue),
    .write(write_enqueues),
    .write_data(request_data),
    .value(enqueues)
  );

  ceq_port_counter u_hits (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(count_hit),
    .write(write_hits),
    .write_data(request_data),
    .value(hits)
  );

  ceq_port_counter u_full_buckets (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(count_full),
    .write(write_full_buckets),
    .write_data(request_data),
    .value(full_buckets)
  );

  ceq_port_counter u_dequeues (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(count_dequeue),
    .write(write_dequeues),
    .write_data(request_data),
    .value(dequeues)
  );

  // drop counters share one incrementer: the operation at E4 reads its queue's counter one cycle
  // before it can count a drop at E5, with a write of that counter in the same cycle forwarded
  logic [QUEUES-1:0][31:0] drops;
  logic [31:0]             drop_base;
  logic [31:0]             drop_read;
  logic [2:0]              drop_byte_full;
  logic [3:0]              drop_carry;
  logic [31:0]             drop_value;
  logic [31:0]             drop_load;

  assign drop_read = (write_drops && queue == next_drop_queue) ? request_data : drops[next_drop_queue];

  always_ff @(posedge clk) begin
    drop_base <= drop_read;
    for (int index = 0; index < 3; index++) begin
      drop_byte_full[index] <= &drop_read[8*index +: 8];
    end
  end

  assign drop_carry = {&drop_byte_full, &drop_byte_full[1:0], drop_byte_full[0], 1'b1};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      drop_value[8*index +: 8] = drop_base[8*index +: 8] + 8'(drop_carry[index]);
    end
  end

  assign drop_load = count_drop ? drop_value : request_data;

  for (genvar index = 0; index < QUEUES; index++) begin : g_queue
    logic        drops_clock;
    logic [31:0] drops_value;

    always_ff @(posedge clk) begin
      if (reset) begin
        limits[index] <= 11'd1024;
      end else if (write_limit && queue == 5'(index)) begin
        limits[index] <= request_data[10:0];
      end
    end

    ceq_clock_gate u_drops_gate (
      .clk(clk),
      .enable(reset || (count_drop && drop_queue == 5'(index)) || (write_drops && queue == 5'(index))),
      .test_enable(scan_en),
      .gated_clk(drops_clock)
    );

    always_ff @(posedge drops_clock) begin
      if (reset) begin
        drops_value <= '0;
      end else begin
        drops_value <= drop_load;
      end
    end

    assign drops[index] = drops_value;
  end

  // read data and acknowledge, two cycles after the request
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (port_space && !request_write) begin
      case (request_address[6:5])
        2'd0: begin
          if (queue_exists) begin
            read_value = {21'd0, limits[queue]};
          end
        end
        2'd1: begin
          if (queue_exists) begin
            read_value = drops[queue];
          end
        end
        2'd2: begin
          if (queue_exists) begin
            read_value = {21'd0, counts[queue]};
          end
        end
        default: begin
          case (request_address[4:0])
            5'h00: read_value = enqueues;
            5'h01: read_value = hits;
            5'h02: read_value = full_buckets;
            5'h03: read_value = dequeues;
            5'h04: read_value = 32'(QUEUES);
            default: read_value = '0;
          endcase
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request && !request_held;
      cfg_rdata <= (request && !request_held) ? read_value : '0;
    end
  end

endmodule
