// AXI4-Lite directed tests

`timescale 1ns/1ps

module pme_axi_tb;

  // Register map
  localparam logic [15:0] PREFIX_VALUE = 16'h0000;
  localparam logic [15:0] PREFIX_MASK = 16'h0004;
  localparam logic [15:0] SUFFIX_DATA = 16'h0800;
  localparam logic [15:0] SUFFIX_WRITE = 16'h0840;
  localparam logic [15:0] SUFFIX_READ = 16'h0844;
  localparam logic [19:0] RULE_DATA = 20'h40000;
  localparam logic [19:0] RULE_WRITE = 20'h40010;
  localparam logic [19:0] RULE_READ = 20'h40014;
  localparam logic [19:0] TABLE_LOCK = 20'h50010;
  localparam int NUM_PREFIXES = 56;
  localparam int RESPONSE_BOUND = 40;
  localparam int WRITES_OUTSTANDING = 2;

  // Kinds of register written across a core reset
  typedef enum int {
    KIND_PREFIX_VALUE,
    KIND_PREFIX_MASK,
    KIND_SUFFIX_DATA,
    KIND_SUFFIX_WRITE,
    KIND_SUFFIX_READ,
    KIND_RULE_DATA,
    KIND_RULE_WRITE,
    KIND_RULE_READ,
    KIND_TABLE_LOCK
  } kind_t;

  class axi_access;
    bit          write;
    logic [19:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    longint      present_edge = 0;
    longint      address_edge = -1;
    longint      data_edge = -1;
    longint      accept_edge = -1;
    longint      answer_edge = -1;
    bit          answered = 1'b0;
  endclass

  real          period_ns = 1.0;
  real          high_ns;
  string        revision = "a0";
  bit           has_lock;
  longint       core_edge = 0;
  bit           axi_rising = 1'b0;
  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         pb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         pb_rst_n = 1'b0;

  logic         axi_awvalid = 1'b0;
  logic [19:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic         axi_arvalid = 1'b0;
  logic [19:0]  axi_araddr = '0;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire [1:0]    axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;
  wire          pl_ready;
  wire          vd_valid;
  wire [127:0]  vd_data;
  wire [527:0]  pbo_data;
  wire [23:0]   scan_out;

  pme_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .pb_clk      (pb_clk),
    .pb_rst_n    (pb_rst_n),
    .pl_valid    (1'b0),
    .pl_ready    (pl_ready),
    .pl_data     (32'h0),
    .pl_sop      (1'b0),
    .pl_eop      (1'b0),
    .pl_bytes    (2'd0),
    .pl_class    (12'h0),
    .vd_valid    (vd_valid),
    .vd_ready    (1'b1),
    .vd_data     (vd_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (4'hF),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .pbi_data    (528'h0),
    .pbo_data    (pbo_data),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (24'h0),
    .scan_out    (scan_out)
  );

  // Clocks
  // axi_clk toggles in the same step as every core_clk rise. The edge count and the axi_clk edge
  // flag move first, so that a process woken by either clock sees the edge it woke on.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_edge = core_edge + 1;
      axi_rising = !axi_clk;
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.173;
    forever begin
      #0.454;
      pb_clk = 1'b1;
      #0.455;
      pb_clk = 1'b0;
    end
  end

  // Failures of the test that runs
  string test_name = "";
  string reasons[$];

  function automatic void fail(string reason);
    reasons.push_back(reason);
    if (reasons.size() <= 5)
      $display("axi-tests: %s: %s", test_name, reason);
  endfunction

  // Handshakes at a core edge at which the core logic is reset
  // The sampled values are those before the edge, since the slice updates in nonblocking assignments.
  string reset_handshakes[$];

  always @(posedge core_clk) begin
    if (axi_rising && dut.core_reset_n !== 1'b1) begin
      if (axi_awvalid && axi_awready === 1'b1)
        reset_handshakes.push_back($sformatf("AW at core edge %0d", core_edge));
      if (axi_wvalid && axi_wready === 1'b1)
        reset_handshakes.push_back($sformatf("W at core edge %0d", core_edge));
      if (axi_arvalid && axi_arready === 1'b1)
        reset_handshakes.push_back($sformatf("AR at core edge %0d", core_edge));
    end
  end

  // Master
  // Writes and reads go out in the order of their queues. A write's address and data are offered
  // while fewer than two earlier writes wait for their responses, and an access is offered no
  // earlier than just after its present_edge.
  axi_access writes[$];
  axi_access reads[$];
  int address_next = 0;
  int data_next = 0;
  int response_next = 0;
  int read_next = 0;
  int read_data_next = 0;
  string master_errors[$];

  initial begin
    forever begin
      @(posedge axi_clk);

      // Take the handshakes of this edge
      if (axi_awvalid && axi_awready === 1'b1) begin
        writes[address_next].address_edge = core_edge;
        address_next++;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        writes[data_next].data_edge = core_edge;
        data_next++;
      end
      foreach (writes[i])
        if (writes[i].accept_edge < 0 && writes[i].address_edge >= 0 && writes[i].data_edge >= 0)
          writes[i].accept_edge = core_edge;
      if (axi_arvalid && axi_arready === 1'b1) begin
        reads[read_next].accept_edge = core_edge;
        read_next++;
      end
      if (axi_bvalid === 1'b1) begin
        if (response_next < writes.size() && writes[response_next].accept_edge >= 0) begin
          writes[response_next].response = axi_bresp;
          writes[response_next].answer_edge = core_edge;
          writes[response_next].answered = 1'b1;
          response_next++;
        end else begin
          master_errors.push_back($sformatf("write response at core edge %0d with no write accepted", core_edge));
        end
      end
      if (axi_rvalid === 1'b1) begin
        if (read_data_next < reads.size() && reads[read_data_next].accept_edge >= 0) begin
          reads[read_data_next].data = axi_rdata;
          reads[read_data_next].response = axi_rresp;
          reads[read_data_next].answer_edge = core_edge;
          reads[read_data_next].answered = 1'b1;
          read_data_next++;
        end else begin
          master_errors.push_back($sformatf("read response at core edge %0d with no read accepted", core_edge));
        end
      end

      // Offer the next accesses
      #(period_ns * 0.1);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      if (address_next < writes.size() && address_next < response_next + WRITES_OUTSTANDING &&
          writes[address_next].present_edge < core_edge + 1) begin
        axi_awvalid = 1'b1;
        axi_awaddr = writes[address_next].address;
      end
      if (data_next < writes.size() && data_next < response_next + WRITES_OUTSTANDING &&
          writes[data_next].present_edge < core_edge + 1) begin
        axi_wvalid = 1'b1;
        axi_wdata = writes[data_next].data;
      end
      if (read_next < reads.size() && reads[read_next].present_edge < core_edge + 1) begin
        axi_arvalid = 1'b1;
        axi_araddr = reads[read_next].address;
      end
    end
  end

  function automatic axi_access write_access(logic [19:0] address, logic [31:0] data, longint present_edge = 0);
    axi_access access = new;
    access.write = 1'b1;
    access.address = address;
    access.data = data;
    access.present_edge = present_edge;
    writes.push_back(access);
    return access;
  endfunction

  function automatic axi_access read_access(logic [19:0] address, longint present_edge = 0);
    axi_access access = new;
    access.address = address;
    access.present_edge = present_edge;
    reads.push_back(access);
    return access;
  endfunction

  // Wait for every queued access to be answered, then empty the queues
  task automatic finish_accesses(string what);
    int waited = 0;
    while ((response_next < writes.size() || read_data_next < reads.size()) && waited < 2000) begin
      @(posedge axi_clk);
      waited++;
    end
    #(period_ns * 0.5);
    if (response_next < writes.size() || read_data_next < reads.size())
      fail($sformatf("%s: %0d of %0d writes and %0d of %0d reads unanswered after 2000 axi_clk cycles", what,
                     writes.size() - response_next, writes.size(), reads.size() - read_data_next, reads.size()));
    foreach (writes[i])
      if (writes[i].answered && writes[i].response !== 2'b00)
        fail($sformatf("%s: write of %h to %h answered %b", what, writes[i].data, writes[i].address, writes[i].response));
    foreach (reads[i])
      if (reads[i].answered && reads[i].response !== 2'b00)
        fail($sformatf("%s: read of %h answered %b", what, reads[i].address, reads[i].response));
    while (master_errors.size() > 0)
      fail($sformatf("%s: %s", what, master_errors.pop_front()));
    writes.delete();
    reads.delete();
    address_next = 0;
    data_next = 0;
    response_next = 0;
    read_next = 0;
    read_data_next = 0;
  endtask

  task automatic write_register(logic [19:0] address, logic [31:0] data);
    axi_access access;
    access = write_access(address, data);
    finish_accesses($sformatf("write of %h", address));
  endtask

  task automatic read_register(logic [19:0] address, output logic [31:0] data);
    axi_access access;
    access = read_access(address);
    finish_accesses($sformatf("read of %h", address));
    data = access.data;
  endtask

  task automatic expect_register(logic [19:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  function automatic logic [19:0] bank_address(int bank, logic [15:0] offset);
    return {2'b00, 2'(bank), offset};
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  // Tables
  task automatic write_suffix_entry(int bank, int entry, logic [255:0] value);
    axi_access access;
    for (int i = 0; i < 8; i++)
      access = write_access(bank_address(bank, SUFFIX_DATA + 16'(4 * i)), value[32 * i +: 32]);
    access = write_access(bank_address(bank, SUFFIX_WRITE), 32'(entry));
    finish_accesses("suffix entry write");
  endtask

  task automatic read_suffix_data(int bank, output logic [255:0] value);
    axi_access access[8];
    for (int i = 0; i < 8; i++)
      access[i] = read_access(bank_address(bank, SUFFIX_DATA + 16'(4 * i)));
    finish_accesses("SUFFIX_DATA read");
    foreach (access[i])
      value[32 * i +: 32] = access[i].data;
  endtask

  task automatic read_suffix_entry(int bank, int entry, output logic [255:0] value);
    write_register(bank_address(bank, SUFFIX_READ), 32'(entry));
    read_suffix_data(bank, value);
  endtask

  task automatic write_rule(logic [9:0] rule, logic [127:0] value);
    axi_access access;
    for (int i = 0; i < 4; i++)
      access = write_access(RULE_DATA + 20'(4 * i), value[32 * i +: 32]);
    access = write_access(RULE_WRITE, 32'(rule));
    finish_accesses("rule write");
  endtask

  task automatic read_rule_data(output logic [127:0] value);
    axi_access access[4];
    for (int i = 0; i < 4; i++)
      access[i] = read_access(RULE_DATA + 20'(4 * i));
    finish_accesses("RULE_DATA read");
    foreach (access[i])
      value[32 * i +: 32] = access[i].data;
  endtask

  task automatic read_rule(logic [9:0] rule, output logic [127:0] value);
    write_register(RULE_READ, 32'(rule));
    read_rule_data(value);
  endtask

  function automatic logic [255:0] random_entry();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = random_word();
    return value;
  endfunction

  // Assert the core reset for the first flop to take at core edge first_edge, and release it hold edges later
  task automatic core_reset_at(longint first_edge, real fraction, int hold);
    if (core_edge >= first_edge) begin
      fail($sformatf("testbench: core reset asked for at core edge %0d at edge %0d", first_edge, core_edge));
      return;
    end
    while (core_edge < first_edge - 1)
      @(posedge core_clk);
    #(period_ns * fraction);
    core_rst_n = 1'b0;
    while (core_edge < first_edge + hold - 1)
      @(posedge core_clk);
    #(period_ns * fraction);
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset();
    @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b0;
    repeat (3) @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    repeat (4) @(posedge axi_clk);
  endtask

  // Report handshakes seen in reset
  task automatic check_reset_handshakes(string what);
    if (reset_handshakes.size() > 0)
      fail($sformatf("%s: %0d handshakes at core edges with the core logic in reset, first %s", what,
                     reset_handshakes.size(), reset_handshakes[0]));
    reset_handshakes.delete();
  endtask

  // Name a distance in core edges
  function automatic string edges_from(longint edges, string event_name);
    if (edges == 0)
      return $sformatf("at the edge of %s", event_name);
    return $sformatf("%0d core edge%s %s %s", edges < 0 ? -edges : edges, edges == 1 || edges == -1 ? "" : "s",
                     edges < 0 ? "before" : "after", event_name);
  endfunction

  function automatic string kind_name(kind_t kind);
    return kind.name().substr(5, kind.name().len() - 1);
  endfunction

  // Write one register across a core reset, with a second write behind it
  task automatic write_across_reset(kind_t kind, int delay, output bit answered_after);
    logic [19:0] address;
    logic [31:0] data;
    logic [19:0] next_address;
    logic [31:0] next_data;
    logic [31:0] value;
    logic [255:0] entry_value;
    logic [255:0] other_value;
    logic [255:0] staged;
    logic [255:0] seen;
    logic [127:0] rule_value;
    logic [127:0] other_rule_value;
    logic [127:0] rule_staged;
    logic [127:0] rule_seen;
    axi_access first;
    axi_access second;
    longint accept_edge;
    string what;
    int bank;
    int prefix;
    int word;
    int entry;
    int other_entry;
    logic [9:0] rule;
    logic [9:0] other_rule;

    bank = delay % 3;
    prefix = $urandom_range(NUM_PREFIXES - 1);
    word = delay % 8;
    entry = $urandom_range(511);
    other_entry = (entry + 1 + $urandom_range(509)) % 512;
    rule = 10'($urandom_range(1023));
    other_rule = 10'((int'(rule) + 1 + $urandom_range(1021)) % 1024);
    data = random_word();
    next_address = bank_address(3, SUFFIX_DATA + 16'h1C);
    next_data = ~data;

    // Set the state that the first write changes
    case (kind)
      KIND_PREFIX_VALUE: begin
        address = bank_address(bank, PREFIX_VALUE + 16'(8 * prefix));
        write_register(address, ~data ^ 32'h5A5A5A5A);
      end
      KIND_PREFIX_MASK: begin
        address = bank_address(bank, PREFIX_MASK + 16'(8 * prefix));
        data = data | 32'h1;
      end
      KIND_SUFFIX_DATA: begin
        address = bank_address(bank, SUFFIX_DATA + 16'(4 * word));
        write_register(address, ~data ^ 32'h5A5A5A5A);
      end
      KIND_SUFFIX_WRITE, KIND_SUFFIX_READ: begin
        entry_value = random_entry();
        other_value = random_entry();
        write_suffix_entry(bank, entry, entry_value);
        write_suffix_entry(bank, other_entry, other_value);
        staged = random_entry();
        for (int i = 0; i < 8; i++)
          write_register(bank_address(bank, SUFFIX_DATA + 16'(4 * i)), staged[32 * i +: 32]);
        address = bank_address(bank, kind == KIND_SUFFIX_WRITE ? SUFFIX_WRITE : SUFFIX_READ);
        data = {data[31:9], 9'(entry)};
        next_data[8:0] = 9'(other_entry);
      end
      KIND_RULE_DATA: begin
        address = RULE_DATA + 20'(4 * (delay % 4));
        write_register(address, ~data ^ 32'h5A5A5A5A);
      end
      KIND_RULE_WRITE, KIND_RULE_READ: begin
        rule_value = random_entry();
        other_rule_value = random_entry();
        write_rule(rule, rule_value);
        write_rule(other_rule, other_rule_value);
        rule_staged = random_entry();
        for (int i = 0; i < 4; i++)
          write_register(RULE_DATA + 20'(4 * i), rule_staged[32 * i +: 32]);
        address = kind == KIND_RULE_WRITE ? RULE_WRITE : RULE_READ;
        data = {data[31:10], rule};
        next_data[9:0] = other_rule;
      end
      default: begin
        address = TABLE_LOCK;
        data = 32'h1;
        next_data[0] = 1'b0;
      end
    endcase
    what = $sformatf("%s write to %h with the core reset taken %s", kind_name(kind), address,
                     edges_from(delay, "its acceptance"));

    // Offer both writes right after an axi_clk edge, so that the first is accepted at the next
    @(posedge axi_clk);
    accept_edge = core_edge + 2;
    first = write_access(address, data);
    second = write_access(next_address, next_data);
    fork
      finish_accesses(what);
      core_reset_at(accept_edge + delay, 0.3 + 0.4 * (delay / 2 % 2), 2 + delay % 3);
    join
    if (first.accept_edge != accept_edge)
      fail($sformatf("testbench: %s accepted at core edge %0d, not %0d", what, first.accept_edge, accept_edge));
    answered_after = first.answer_edge >= accept_edge + delay + 4;

    // Read back what the first write should have left
    case (kind)
      KIND_PREFIX_MASK: begin
        read_register(address, value);
        if (value === next_data)
          fail($sformatf("%s: the mask holds the second write's data %h, written %h", what, value, data));
        else if (value !== data && value !== 32'h0)
          fail($sformatf("%s: the mask reads %h, written %h", what, value, data));
      end
      KIND_SUFFIX_WRITE: begin
        read_suffix_entry(bank, entry, seen);
        if (seen !== staged)
          fail($sformatf("%s: entry %0d of bank %0d reads %h, staged %h", what, entry, bank, seen, staged));
        read_suffix_entry(bank, other_entry, seen);
        if (seen !== other_value)
          fail($sformatf("%s: entry %0d of bank %0d, named by the second write's data, changed to %h", what,
                         other_entry, bank, seen));
      end
      KIND_SUFFIX_READ: begin
        read_suffix_data(bank, seen);
        if (seen === other_value)
          fail($sformatf("%s: SUFFIX_DATA of bank %0d holds entry %0d, named by the second write's data", what, bank,
                         other_entry));
        else if (seen !== entry_value)
          fail($sformatf("%s: SUFFIX_DATA of bank %0d reads %h, entry %0d holds %h", what, bank, seen, entry,
                         entry_value));
      end
      KIND_RULE_WRITE: begin
        read_rule(rule, rule_seen);
        if (rule_seen !== rule_staged)
          fail($sformatf("%s: rule %h reads %h, staged %h", what, rule, rule_seen, rule_staged));
        read_rule(other_rule, rule_seen);
        if (rule_seen !== other_rule_value)
          fail($sformatf("%s: rule %h, named by the second write's data, changed to %h", what, other_rule, rule_seen));
      end
      KIND_RULE_READ: begin
        read_rule_data(rule_seen);
        if (rule_seen === other_rule_value)
          fail($sformatf("%s: RULE_DATA holds rule %h, named by the second write's data", what, other_rule));
        else if (rule_seen !== rule_value)
          fail($sformatf("%s: RULE_DATA reads %h, rule %h holds %h", what, rule_seen, rule, rule_value));
      end
      KIND_TABLE_LOCK: begin
        // The reset may leave the lock set or clear, so only the value's form is checked
        read_register(address, value);
        if (value[31:1] !== 31'h0 || $isunknown(value))
          fail($sformatf("%s: TABLE_LOCK reads %h", what, value));
        axi_reset();
      end
      default: begin
        read_register(address, value);
        if (value === next_data)
          fail($sformatf("%s: the register holds the second write's data %h, written %h", what, value, data));
        else if (value !== data)
          fail($sformatf("%s: the register reads %h, written %h", what, value, data));
      end
    endcase
    expect_register(next_address, next_data, $sformatf("%s, second write", what));
  endtask

  task automatic test_write_across_reset();
    kind_t kinds[$];
    kinds = '{KIND_PREFIX_VALUE, KIND_PREFIX_MASK, KIND_SUFFIX_DATA, KIND_SUFFIX_WRITE, KIND_SUFFIX_READ,
              KIND_RULE_DATA, KIND_RULE_WRITE, KIND_RULE_READ};
    if (has_lock)
      kinds.push_back(KIND_TABLE_LOCK);
    else
      $display("axi-tests: write_across_reset: no top register is writable in %s", revision);
    foreach (kinds[k]) begin
      int answered_after = 0;
      for (int delay = 0; delay < 12; delay++) begin
        bit after;
        write_across_reset(kinds[k], delay, after);
        answered_after += after;
      end
      $display("axi-tests: write_across_reset: %s with the core reset 0 to 11 core edges after the write, %0d answered after the core logic was reset, %0d failures so far",
               kind_name(kinds[k]), answered_after, reasons.size());

      // Make sure the sweep cut some first writes off and let others finish
      if (answered_after == 0 || answered_after == 12)
        fail($sformatf("testbench: %0d of 12 %s writes answered after the core logic was reset", answered_after,
                       kind_name(kinds[k])));
    end
    check_reset_handshakes("over the test");
  endtask

  // Read among writes kept two outstanding
  task automatic reads_among_writes();
    logic [19:0] registers[8];
    logic [31:0] initial_value[8];
    axi_access stream[$];
    axi_access read_list[$];
    int read_points[4] = '{0, 7, 15, 22};
    longint longest = 0;

    for (int i = 0; i < 8; i++) begin
      registers[i] = bank_address(i % 4, SUFFIX_DATA + 16'(4 * (i / 4) + 8));
      initial_value[i] = random_word();
      write_register(registers[i], initial_value[i]);
    end

    // Offer the writes and the first read together right after an axi_clk edge
    @(posedge axi_clk);
    for (int i = 0; i < 30; i++)
      stream.push_back(write_access(registers[i % 8], random_word()));
    foreach (read_points[k])
      read_list.push_back(read_access(registers[read_points[k] % 8], k == 0 ? 0 : longint'(1) << 40));

    // Offer each later read once the write it goes with has been accepted
    fork
      for (int k = 1; k < $size(read_points); k++) begin
        while (stream[read_points[k]].accept_edge < 0)
          @(posedge axi_clk);
        read_list[k].present_edge = stream[read_points[k]].accept_edge;
      end
      finish_accesses("reads among writes");
    join

    if (read_list[0].accept_edge != stream[0].accept_edge)
      fail($sformatf("testbench: the first read was accepted at core edge %0d and the first write at %0d",
                     read_list[0].accept_edge, stream[0].accept_edge));
    foreach (stream[i])
      if (stream[i].answer_edge - stream[i].accept_edge > 2 * RESPONSE_BOUND)
        fail($sformatf("write %0d of %h answered %0d axi_clk cycles after its acceptance, beyond %0d", i,
                       stream[i].address, (stream[i].answer_edge - stream[i].accept_edge) / 2, RESPONSE_BOUND));
    foreach (read_list[k]) begin
      axi_access read;
      logic [31:0] expected;
      int slot;
      int later;
      read = read_list[k];
      slot = -1;
      foreach (registers[i])
        if (registers[i] == read.address)
          slot = i;
      expected = initial_value[slot];
      later = -1;
      foreach (stream[i])
        if (stream[i].address == read.address) begin
          if (stream[i].accept_edge <= read.accept_edge)
            expected = stream[i].data;
          else if (later < 0)
            later = i;
        end
      if ((read.answer_edge - read.accept_edge) / 2 > longest)
        longest = (read.answer_edge - read.accept_edge) / 2;
      if (read.answer_edge - read.accept_edge > 2 * RESPONSE_BOUND)
        fail($sformatf("read of %h answered %0d axi_clk cycles after its acceptance, beyond %0d", read.address,
                       (read.answer_edge - read.accept_edge) / 2, RESPONSE_BOUND));
      if (read.data !== expected)
        fail($sformatf("read of %h accepted at core edge %0d returned %h, expected %h%s", read.address,
                       read.accept_edge, read.data, expected,
                       later >= 0 && read.data === stream[later].data ? ", the data of a write accepted after it" : ""));
    end
    $display("axi-tests: read_order: %0d reads among 30 writes, longest %0d axi_clk cycles", read_list.size(), longest);
  endtask

  // Read a register one axi_clk cycle before a write to it, behind an earlier write
  task automatic read_before_write(logic [19:0] address, logic [31:0] old_value, logic [31:0] new_value, string name);
    axi_access earlier;
    axi_access read;
    axi_access later;
    longint start;
    logic [31:0] value;

    @(posedge axi_clk);
    start = core_edge;
    earlier = write_access(bank_address(1, SUFFIX_DATA + 16'h10), random_word());
    read = read_access(address, start + 2);
    later = write_access(address, new_value, start + 4);
    finish_accesses($sformatf("%s read before a write", name));
    if (read.accept_edge != earlier.accept_edge + 2 || later.accept_edge != read.accept_edge + 2)
      fail($sformatf("testbench: %s: earlier write, read and write accepted at core edges %0d, %0d and %0d", name,
                     earlier.accept_edge, read.accept_edge, later.accept_edge));
    if (earlier.answer_edge <= later.accept_edge)
      fail($sformatf("testbench: %s: the earlier write was answered at core edge %0d, before the write accepted at %0d",
                     name, earlier.answer_edge, later.accept_edge));
    if (read.answer_edge - read.accept_edge > 2 * RESPONSE_BOUND)
      fail($sformatf("read of %s answered %0d axi_clk cycles after its acceptance, beyond %0d", name,
                     (read.answer_edge - read.accept_edge) / 2, RESPONSE_BOUND));
    if (read.data !== old_value)
      fail($sformatf("read of %s accepted one axi_clk cycle before a write to it returned %h, held %h before the write%s",
                     name, read.data, old_value, read.data === new_value ? ", so it was served after the write" : ""));
    read_register(address, value);
    if (value !== new_value)
      fail($sformatf("%s reads %h after the write of %h", name, value, new_value));
  endtask

  task automatic test_read_order();
    logic [31:0] value;

    reads_among_writes();

    value = random_word();
    write_register(bank_address(2, SUFFIX_DATA + 16'h14), value);
    read_before_write(bank_address(2, SUFFIX_DATA + 16'h14), value, ~value, "bank 2 SUFFIX_DATA[5]");
    value = random_word();
    write_register(RULE_DATA + 20'h8, value);
    read_before_write(RULE_DATA + 20'h8, value, ~value, "RULE_DATA[2]");
    if (has_lock) begin
      read_before_write(TABLE_LOCK, 32'h0, 32'h1, "TABLE_LOCK");
      axi_reset();
      expect_register(TABLE_LOCK, 32'h0, "TABLE_LOCK after an AXI4-Lite reset");
    end
    $display("axi-tests: read_order: reads accepted one axi_clk cycle before a write to the same register%s",
             has_lock ? ", TABLE_LOCK included" : "");
    check_reset_handshakes("over the test");
  endtask

  // Offer a read and a write around a core reset
  task automatic offer_in_reset(int step, inout int accepted_before, inout int accepted_after);
    axi_access read;
    axi_access write;
    logic [19:0] read_address;
    logic [19:0] write_address;
    logic [31:0] read_value;
    logic [31:0] write_value;
    longint offer_edge;
    longint first_edge;
    real fraction;
    int hold;
    string what;

    read_address = bank_address(1, SUFFIX_DATA + 16'h8);
    write_address = RULE_DATA + 20'hC;
    read_value = random_word();
    write_value = random_word();
    write_register(read_address, read_value);

    // Each step moves the assertion by half a core cycle, from five core edges before the
    // offering edge to four after it; the first flop takes the reset at the edge that follows.
    @(posedge axi_clk);
    offer_edge = core_edge + 8;
    first_edge = offer_edge - 5 + step / 2;
    fraction = (step % 2) ? 0.75 : 0.25;
    hold = 2 + step % 3;
    what = $sformatf("core reset taken %s (%s an axi_clk edge, input %0.2f cycle before it), held %0d cycles",
                     edges_from(first_edge - offer_edge, "the offer"), (first_edge - offer_edge) % 2 ? "off" : "on",
                     1.0 - fraction, hold);
    read = read_access(read_address, offer_edge);
    write = write_access(write_address, write_value, offer_edge);
    fork
      finish_accesses(what);
      core_reset_at(first_edge, fraction, hold);
    join
    check_reset_handshakes(what);
    if (read.accept_edge < first_edge + 4)
      accepted_before++;
    else
      accepted_after++;
    if (!read.answered)
      fail($sformatf("%s: the read accepted at core edge %0d was not answered", what, read.accept_edge));
    else if (read.data !== read_value)
      fail($sformatf("%s: the read returned %h, the register held %h", what, read.data, read_value));
    expect_register(write_address, write_value, $sformatf("%s, write", what));
  endtask

  task automatic test_readies_in_reset();
    int accepted_before = 0;
    int accepted_after = 0;
    for (int step = 0; step < 20; step++)
      offer_in_reset(step, accepted_before, accepted_after);
    $display("axi-tests: readies_in_reset: the core reset at 20 phases from 5 core edges before the offer to 4 after it, %0d reads accepted before the core logic was reset and %0d after",
             accepted_before, accepted_after);
    if (accepted_before == 0 || accepted_after == 0)
      fail("testbench: the phases did not place reads both before and after the core logic's reset");
  endtask

  // Run one test and report it
  int failed_tests = 0;

  task automatic run_test(string name);
    test_name = name;
    reasons.delete();
    reset_handshakes.delete();
    $display("axi-tests: %s", name);
    case (name)
      "write_across_reset": test_write_across_reset();
      "read_order": test_read_order();
      default: test_readies_in_reset();
    endcase
    if (reasons.size() == 0) begin
      $display("PASS %s", name);
    end else begin
      failed_tests++;
      $display("FAIL %s: %s%s", name, reasons[0],
               reasons.size() > 1 ? $sformatf(" (and %0d more)", reasons.size() - 1) : "");
    end
  endtask

  initial begin
    if (!$value$plusargs("revision=%s", revision))
      revision = "a0";
    has_lock = revision == "e0";
    void'($urandom(35));

    // Hold every reset, then release them together
    repeat (12) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    pb_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    $display("axi-tests: revision %s, core_clk %0.3f ns", revision, period_ns);

    run_test("write_across_reset");
    run_test("read_order");
    run_test("readies_in_reset");

    $display("AXI TESTS %s", failed_tests == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
