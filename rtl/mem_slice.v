module mem_slice (
  input              core_clk,
  input              core_rst_n,
  input              core_rst_async_n,

  input              mreq_valid,
  input              mreq_write,
  input      [31:0]  mreq_addr,
  input      [15:0]  mreq_be,
  input      [127:0] mreq_wdata,
  input      [6:0]   mreq_id,
  output reg         mem_credit,

  output             mem_req_valid,
  input              mem_req_ready,
  output             mem_req_write,
  output     [31:0]  mem_req_addr,
  output     [15:0]  mem_req_be,
  output     [127:0] mem_req_wdata,
  output     [6:0]   mem_req_id,

  input              mem_rsp_valid,
  output             mem_rsp_ready,
  input      [6:0]   mem_rsp_id,
  input      [127:0] mem_rsp_rdata,
  input              mem_rsp_error,

  output reg         ersp_valid,
  output     [6:0]   ersp_id,
  output     [127:0] ersp_data,
  output             ersp_error,
  input              ersp_ready
);

  // request queue, head in entry 0
  wire [735:0] request;
  reg  [2:0]   request_count;
  reg          request_valid;
  wire [183:0] request_in = {mreq_write, mreq_addr, mreq_be, mreq_wdata, mreq_id};

  // both handshakes are cut at once by the asynchronous reset
  assign mem_req_valid = request_valid && core_rst_async_n;

  wire       request_take       = mem_req_valid && mem_req_ready;
  wire [2:0] request_count_next = request_count + mreq_valid - request_take;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_request
      reg  [183:0] entry;
      wire [183:0] entry_above;

      if (i < 3) begin : g_above
        assign entry_above = request[(i+1)*184 +: 184];
      end else begin : g_top
        assign entry_above = request_in;
      end

      always @(posedge core_clk) begin
        if (request_take)
          entry <= mreq_valid && request_count == i + 1 ? request_in : entry_above;
        else if (mreq_valid && request_count == i)
          entry <= request_in;
      end

      assign request[i*184 +: 184] = entry;
    end
  endgenerate

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_count <= 3'd0;
      request_valid <= 1'b0;
      mem_credit    <= 1'b0;
    end else begin
      request_count <= request_count_next;
      request_valid <= request_count_next != 3'd0;
      mem_credit    <= request_take;
    end
  end

  assign {mem_req_write, mem_req_addr, mem_req_be, mem_req_wdata, mem_req_id} = request[183:0];

  // response queue, head in entry 0
  reg  [135:0] response_head;
  reg  [135:0] response_next;
  reg  [1:0]   response_count;
  reg          response_ready;
  wire [135:0] response_in = {mem_rsp_id, mem_rsp_rdata, mem_rsp_error};

  assign mem_rsp_ready = response_ready && core_rst_async_n;

  wire       response_take       = mem_rsp_valid && mem_rsp_ready;
  wire       response_pop        = ersp_valid && ersp_ready;
  wire [1:0] response_count_next = response_count + response_take - response_pop;

  // ready is low at a count of two, so a take never meets a full queue
  always @(posedge core_clk) begin
    if (response_pop)
      response_head <= response_count[1] ? response_next : response_in;
    else if (response_take && response_count == 2'd0)
      response_head <= response_in;
  end

  always @(posedge core_clk) begin
    if (response_take && !response_pop && response_count == 2'd1)
      response_next <= response_in;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_count <= 2'd0;
      response_ready <= 1'b0;
      ersp_valid     <= 1'b0;
    end else begin
      response_count <= response_count_next;
      response_ready <= response_count_next != 2'd2;
      ersp_valid     <= response_count_next != 2'd0;
    end
  end

  assign {ersp_id, ersp_data, ersp_error} = response_head;

endmodule
