// Pattern counters

module pme_counters (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  event_valid,
  input  wire [31:0] event_pattern,
  input  wire        access_request,
  input  wire        access_clear,
  input  wire [1:0]  access_bank,
  input  wire [7:0]  access_pattern,
  output wire        access_grant,
  output wire        access_done,
  output wire [63:0] access_value
);

  wire [3:0]   slot_access;
  wire [255:0] slot_value;

  // An access takes a slot in a cycle without a hit of its bank
  assign access_grant = access_request & ~event_valid[access_bank];
  assign access_done = |slot_access;
  assign access_value = slot_value[64 * access_bank +: 64];

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_bank
      localparam [1:0] BANK = k;

      wire        hit = event_valid[k];
      wire        grant = access_request & ~hit & (access_bank == BANK);
      wire [7:0]  slot_pattern = hit ? event_pattern[8 * k +: 8] : access_pattern;
      wire [63:0] low_data;
      wire [63:0] high_data;

      // Read stage
      reg         read_low;
      reg         read_high;
      reg         read_access;
      reg         read_clear;
      reg  [7:0]  read_pattern;

      // Add stage
      reg         add_valid;
      reg         add_access;
      reg         add_clear;
      reg  [7:0]  add_pattern;
      reg         add_from_write;
      reg         add_from_written;

      // Write stage and the entry written last
      reg         write_low;
      reg         write_high;
      reg  [7:0]  write_pattern;
      reg  [63:0] write_value;
      reg  [63:0] written_value;

      // A counter read stores nothing back
      wire        add_writes = add_valid & (~add_access | add_clear);
      wire        writing = write_low | write_high;

      // Take the newest value of the counter
      wire [63:0] stored = add_pattern[7] ? high_data : low_data;
      wire [63:0] current = add_from_write ? write_value : (add_from_written ? written_value : stored);
      wire [63:0] updated = add_clear ? 64'd0 : current + 64'd1;

      always @(posedge clk) begin
        if (!rst_n) begin
          read_low <= 1'b0;
          read_high <= 1'b0;
          read_access <= 1'b0;
          add_valid <= 1'b0;
          add_access <= 1'b0;
          write_low <= 1'b0;
          write_high <= 1'b0;
        end else begin
          read_low <= (hit | grant) & ~slot_pattern[7];
          read_high <= (hit | grant) & slot_pattern[7];
          read_access <= grant;
          add_valid <= read_low | read_high;
          add_access <= read_access;
          write_low <= add_writes & ~add_pattern[7];
          write_high <= add_writes & add_pattern[7];
        end
      end

      // Match the two writes that the read cannot see
      always @(posedge clk) begin
        read_clear <= access_clear;
        read_pattern <= slot_pattern;
        add_clear <= read_access & read_clear;
        add_pattern <= read_pattern;
        add_from_write <= add_writes & (add_pattern == read_pattern);
        add_from_written <= writing & (write_pattern == read_pattern);
        write_pattern <= add_pattern;
        write_value <= updated;
        written_value <= write_value;
      end

      // Register files for patterns 0-127 and 128-255
      pme_sram_128x64_2p u_count_low (
        .clk       (clk),
        .rd_enable (read_low),
        .rd_addr   (read_pattern[6:0]),
        .rd_data   (low_data),
        .wr_enable (write_low),
        .wr_addr   (write_pattern[6:0]),
        .wr_data   (write_value)
      );

      pme_sram_128x64_2p u_count_high (
        .clk       (clk),
        .rd_enable (read_high),
        .rd_addr   (read_pattern[6:0]),
        .rd_data   (high_data),
        .wr_enable (write_high),
        .wr_addr   (write_pattern[6:0]),
        .wr_data   (write_value)
      );

      assign slot_access[k] = add_access;
      assign slot_value[64 * k +: 64] = current;
    end
  endgenerate

endmodule
