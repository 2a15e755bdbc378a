module cmd_decoder (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [20:0]  window_base,

  input              in_valid,
  input      [255:0] in_word,
  output             in_ready,

  output     [31:0]  lookup_addr,
  input              lookup_match,
  input      [5:0]   lookup_entry,
  input              lookup_full,

  input              issue,
  output reg         cmd_valid,
  output reg         cmd_read,
  output reg         cmd_write,
  output reg         cmd_error,
  output reg         cmd_crc_error,
  output reg         cmd_forward,
  output reg         cmd_wait,
  output reg         cmd_match,
  output reg [5:0]   cmd_entry,
  output reg         cmd_to_bank,
  output reg         cmd_to_ext,
  output reg [11:0]  cmd_tag,
  output reg [31:0]  cmd_addr,
  output reg [15:0]  cmd_be,
  output reg [127:0] cmd_data,
  output reg         cmd_full
);

  wire advance = ~cmd_valid | issue;

  // decode stage
  reg         parsed_valid;
  reg         parsed_read;
  reg         parsed_write;
  reg         parsed_ondie;
  reg         parsed_full;
  reg [11:0]  parsed_tag;
  reg [31:0]  parsed_addr;
  reg [15:0]  parsed_be;
  reg [127:0] parsed_data;
  reg [23:0]  parsed_crc;
  reg [191:0] parsed_terms;

  wire [191:0] terms;

  crc24_terms u_terms (
    .data  (in_word[255:24]),
    .terms (terms)
  );

  assign in_ready = ~parsed_valid | advance;

  always @(posedge clk) begin
    if (!rst_n)
      parsed_valid <= 1'b0;
    else if (in_ready)
      parsed_valid <= in_valid;
  end

  // stage registers hold through clock gates, so the stall drives two gate enables instead of some 600 flop enables
  wire parse_clk;

  clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (in_ready & in_valid),
    .test_enable (scan_en),
    .gated_clk   (parse_clk)
  );

  always @(posedge parse_clk) begin
    parsed_read <= in_word[255:252] == 4'h1;
    parsed_write <= in_word[255:252] == 4'h2;
    parsed_ondie <= in_word[239:219] == window_base;
    parsed_full <= &in_word[207:192];
    parsed_tag <= in_word[251:240];
    parsed_addr <= in_word[239:208];
    parsed_be <= in_word[207:192];
    parsed_data <= in_word[191:64];
    parsed_crc <= in_word[23:0];
    parsed_terms <= terms;
  end

  // check stage
  wire [23:0] crc;

  crc24_final u_final (
    .terms (parsed_terms),
    .crc   (crc)
  );

  wire crc_good = crc == parsed_crc;
  wire good_read = crc_good & parsed_read;
  wire good_write = crc_good & parsed_write;
  wire forward = good_read & lookup_match & lookup_full;
  wire served = good_write | good_read & ~forward;

  assign lookup_addr = parsed_addr;

  always @(posedge clk) begin
    if (!rst_n)
      cmd_valid <= 1'b0;
    else if (advance)
      cmd_valid <= parsed_valid;
  end

  wire check_clk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (advance & parsed_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always @(posedge check_clk) begin
    cmd_read <= good_read;
    cmd_write <= good_write;
    cmd_error <= ~good_read & ~good_write;
    cmd_crc_error <= ~crc_good;
    cmd_forward <= forward;
    cmd_wait <= good_read & lookup_match & ~lookup_full;
    cmd_match <= lookup_match;
    cmd_entry <= lookup_entry;
    cmd_to_bank <= served & parsed_ondie;
    cmd_to_ext <= served & ~parsed_ondie;
    cmd_tag <= parsed_tag;
    cmd_addr <= parsed_addr;
    cmd_be <= parsed_be;
    cmd_data <= parsed_data;
    cmd_full <= parsed_full;
  end

endmodule
