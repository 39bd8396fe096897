// One stop of the register ring, crossing each access into the core domain.
module ring_node (
  input         clk_ring,
  input         ring_rst_n,
  input         clk_core,
  input         core_rst_n,
  input         scan_en,
  input  [7:0]  ring_in_data,
  input         ring_in_frame,
  output [7:0]  ring_out_data,
  output        ring_out_frame,
  output        reg_valid,
  output        reg_write,
  output [6:0]  reg_addr,
  output [31:0] reg_wdata,
  input  [31:0] reg_rdata,
  input         reg_error
);

  localparam IDLE    = 2'd0;
  localparam REQUEST = 2'd1;
  localparam RELEASE = 2'd2;
  localparam RESPOND = 2'd3;

  // RING SIDE STATE
  reg  [2:0]  in_count;    // byte position of the incoming frame
  reg         in_take;     // incoming frame is addressed here
  reg  [1:0]  state;
  reg         request;
  reg         abort;       // core reset seen, answer with status 0x01
  reg  [4:0]  reset_age;   // ring cycles since the core was last seen in reset
  reg  [2:0]  out_count;
  reg         out_frame;

  // RING SIDE PAYLOAD
  reg  [7:0]  out_data;
  reg         write;
  reg  [6:0]  address;
  reg  [31:0] write_data;

  // CORE SIDE
  reg         armed;
  reg         acknowledge;
  reg  [31:0] read_data;
  reg         read_error;

  wire        acknowledge_ring;
  wire        core_running;
  wire        request_core;
  wire        clk_request;
  wire        clk_output;
  wire        clk_read;

  // CROSSINGS
  sync_ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // A ring reset alone must not look like a core reset, so this synchronizer
  // resets to running. No request can complete before it shows the core.
  sync_ff #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk_ring),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // A request still high when the core leaves reset is not performed, because
  // the synchronizer resets high and the access needs a low level first.
  sync_ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // INCOMING FRAME
  wire       in_first = ring_in_frame & (in_count == 3'd0);
  wire       in_request = ~ring_in_data[7];
  wire       in_hit = in_first & in_request & (ring_in_data[3:0] == 4'd0);
  wire       in_forward = ring_in_frame & ~(in_first ? in_hit : in_take);
  wire [7:0] in_forward_data = (in_first & in_request) ? {ring_in_data[7:4], ring_in_data[3:0] - 4'd1} : ring_in_data;
  wire       capture = ring_in_frame & in_take & (state == IDLE);
  wire       request_done = capture & (in_count == 3'd5);
  wire       core_in_reset = ~core_running;

  // RECENT CORE RESET
  // A request reaches a node up to 18 ring cycles after its first byte
  // reaches the block, through the ring master's delay line and the nodes
  // ahead. A core reset shorter than that can end before the request arrives,
  // so a request that completes within 23 ring cycles of the last in-reset
  // sample is not performed either.
  localparam [4:0] RESET_HOLD = 5'd23;

  wire       reset_recent = core_in_reset | (reset_age != RESET_HOLD);

  always @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      reset_age <= RESET_HOLD;
    end else if (core_in_reset) begin
      reset_age <= 5'd0;
    end else if (reset_age != RESET_HOLD) begin
      reset_age <= reset_age + 5'd1;
    end
  end

  always @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      in_count <= 3'd0;
      in_take <= 1'b0;
    end else begin
      if (!ring_in_frame) begin
        in_count <= 3'd0;
      end else if (in_count != 3'd7) begin
        in_count <= in_count + 3'd1;
      end

      if (!ring_in_frame) begin
        in_take <= 1'b0;
      end else if (in_first) begin
        in_take <= in_hit;
      end
    end
  end

  // REQUEST CAPTURE
  clock_gate u_request_gate (
    .clk         (clk_ring),
    .enable      (capture | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always @(posedge clk_request) begin
    if (!ring_rst_n) begin
      write <= 1'b0;
      address <= 7'd0;
      write_data <= 32'd0;
    end else begin
      case (in_count)
        3'd1: begin
          write <= ring_in_data[7];
          address <= ring_in_data[6:0];
        end
        3'd2: write_data[7:0] <= ring_in_data;
        3'd3: write_data[15:8] <= ring_in_data;
        3'd4: write_data[23:16] <= ring_in_data;
        3'd5: write_data[31:24] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // HANDSHAKE
  // A new request is raised only once the previous acknowledge has fallen.
  always @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      abort <= 1'b0;
      out_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_done) begin
            abort <= reset_recent;
            state <= reset_recent ? RESPOND : REQUEST;
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            request <= 1'b0;
            abort <= 1'b1;
            state <= RELEASE;
          end else if (request & acknowledge_ring) begin
            request <= 1'b0;
            state <= RELEASE;
          end else if (!acknowledge_ring) begin
            request <= 1'b1;
          end
        end
        RELEASE: begin
          if (!acknowledge_ring) begin
            state <= RESPOND;
          end
        end
        default: begin
          if (out_count == 3'd5) begin
            state <= IDLE;
          end
        end
      endcase

      if (state == RESPOND) begin
        out_count <= out_count + 3'd1;
      end else begin
        out_count <= 3'd0;
      end
    end
  end

  // RESPONSE
  wire        responding = (state == RESPOND);
  wire        data_good = ~abort & ~read_error & ~write;
  wire [1:0]  status = abort ? 2'b01 : {read_error, 1'b0};
  wire [31:0] data_word = data_good ? read_data : 32'd0;
  reg  [7:0]  response_byte;

  always @(*) begin
    case (out_count)
      3'd0: response_byte = 8'h80;
      3'd1: response_byte = {6'd0, status};
      3'd2: response_byte = data_word[7:0];
      3'd3: response_byte = data_word[15:8];
      3'd4: response_byte = data_word[23:16];
      default: response_byte = data_word[31:24];
    endcase
  end

  // OUTPUT STAGE
  clock_gate u_output_gate (
    .clk         (clk_ring),
    .enable      (ring_in_frame | responding | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always @(posedge clk_output) begin
    if (!ring_rst_n) begin
      out_data <= 8'd0;
    end else if (responding) begin
      out_data <= response_byte;
    end else begin
      out_data <= in_forward_data;
    end
  end

  always @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      out_frame <= 1'b0;
    end else begin
      out_frame <= responding | in_forward;
    end
  end

  assign ring_out_data = out_data;
  assign ring_out_frame = out_frame;

  // CORE SIDE ACCESS
  wire access = request_core & armed & ~acknowledge;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_core) begin
        armed <= 1'b1;
      end

      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The read data has no reset and loads only on an access, so a read
  // acknowledged before a core reset still answers with its own value.
  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always @(posedge clk_read) begin
    read_data <= reg_rdata;
    read_error <= reg_error;
  end

  assign reg_valid = access;
  assign reg_write = write;
  assign reg_addr = address;
  assign reg_wdata = write_data;

endmodule
