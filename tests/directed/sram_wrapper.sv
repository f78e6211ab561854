`timescale 1ns/1ps

module sram_wrapper;

  localparam int CYCLES      = 20000;
  localparam int ERROR_LIMIT = 20;

  logic clock = 1'b0;

  always #0.588 clock = ~clock;

  int error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("TEST FAIL sram_wrapper: %0d errors, stopped at the limit", error_count);
      $finish;
    end
  endfunction

  // one wrapper against a word array, with random reads, writes and idle cycles
  // read data must show the word of a read from the second edge after it, and hold it through writes and
  // idle cycles until the next read arrives; the macro's output also moves on a write cycle, which the
  // wrapper must not pass on
  class Port #(int WORDS = 256, int WIDTH = 64, int READ_BITS = WIDTH);
    string                name;
    logic [WIDTH-1:0]     contents [WORDS];
    bit                   enable;
    bit                   write;
    int                   address;
    logic [WIDTH-1:0]     write_data;
    int                   last_write;
    bit                   last_enabled_write;
    bit                   pending;
    logic [WIDTH-1:0]     pending_word;
    bit                   valid;
    logic [READ_BITS-1:0] expected;
    int                   reads;
    int                   exposed;

    function new(string name);
      this.name = name;
      last_write = 0;
      last_enabled_write = 1'b0;
      pending = 1'b0;
      valid = 1'b0;
      reads = 0;
      exposed = 0;
    endfunction

    function void fill(int word);
      enable = word < WORDS;
      write = 1'b1;
      address = word % WORDS;
      write_data = WIDTH'({$urandom, $urandom});
    endfunction

    // reads, writes and idle cycles with a random write level; a fifth of the reads take the word written last
    function void choose();
      int kind;
      kind = $urandom_range(0, 9);
      enable = kind < 7;
      write = kind < 3 ? 1'b1 : kind < 7 ? 1'b0 : 1'($urandom_range(0, 1));
      address = $urandom_range(0, WORDS - 1);
      if (kind == 3 && $urandom_range(0, 1) == 1) begin
        address = last_write;
      end
      write_data = WIDTH'({$urandom, $urandom});

      // an idle cycle after a write, with a read word on show, is where a wrapper that reloads its
      // register from the macro would show the write's old word
      if (!enable && !write && last_enabled_write && valid) begin
        exposed++;
      end
    endfunction

    // the register loads at this edge the word of the read at the edge before
    function void at_edge();
      if (pending) begin
        expected = pending_word[READ_BITS-1:0];
        valid = 1'b1;
      end
      pending = enable && !write;
      if (pending) begin
        pending_word = contents[address];
        reads++;
      end
      if (enable && write) begin
        contents[address] = write_data;
        last_write = address;
      end
      if (enable) begin
        last_enabled_write = write;
      end
    endfunction

    function void check(logic [READ_BITS-1:0] read_data);
      if (valid && read_data !== expected) begin
        report_error($sformatf("%s: read data %h, expected %h", name, read_data, expected));
      end
    endfunction
  endclass

  // the three wrappers, and the engine copy's narrower read
  Port #(256, 64, 64) wide = new("chq_sram_256x64");
  Port #(256, 64, 56) copy = new("chq_sram_256x64, 56-bit read");
  Port #(32, 46, 46)  leaves = new("chq_sram_32x46");
  Port #(64, 28, 28)  coefficients = new("chq_sram_64x28");

  logic        wide_enable, copy_enable, leaves_enable, coefficients_enable;
  logic        wide_write, copy_write, leaves_write, coefficients_write;
  logic [7:0]  wide_address, copy_address;
  logic [4:0]  leaves_address;
  logic [5:0]  coefficients_address;
  logic [63:0] wide_write_data, copy_write_data;
  logic [45:0] leaves_write_data;
  logic [27:0] coefficients_write_data;
  logic [63:0] wide_read_data;
  logic [55:0] copy_read_data;
  logic [45:0] leaves_read_data;
  logic [27:0] coefficients_read_data;

  chq_sram_256x64 u_wide (
    .clock      (clock),
    .enable     (wide_enable),
    .write      (wide_write),
    .address    (wide_address),
    .write_data (wide_write_data),
    .read_data  (wide_read_data)
  );

  chq_sram_256x64 #(
    .READ_BITS (56)
  ) u_copy (
    .clock      (clock),
    .enable     (copy_enable),
    .write      (copy_write),
    .address    (copy_address),
    .write_data (copy_write_data),
    .read_data  (copy_read_data)
  );

  chq_sram_32x46 u_leaves (
    .clock      (clock),
    .enable     (leaves_enable),
    .write      (leaves_write),
    .address    (leaves_address),
    .write_data (leaves_write_data),
    .read_data  (leaves_read_data)
  );

  chq_sram_64x28 u_coefficients (
    .clock      (clock),
    .enable     (coefficients_enable),
    .write      (coefficients_write),
    .address    (coefficients_address),
    .write_data (coefficients_write_data),
    .read_data  (coefficients_read_data)
  );

  task automatic drive();
    wide_enable = wide.enable;
    wide_write = wide.write;
    wide_address = 8'(wide.address);
    wide_write_data = wide.write_data;
    copy_enable = copy.enable;
    copy_write = copy.write;
    copy_address = 8'(copy.address);
    copy_write_data = copy.write_data;
    leaves_enable = leaves.enable;
    leaves_write = leaves.write;
    leaves_address = 5'(leaves.address);
    leaves_write_data = leaves.write_data;
    coefficients_enable = coefficients.enable;
    coefficients_write = coefficients.write;
    coefficients_address = 6'(coefficients.address);
    coefficients_write_data = coefficients.write_data;
  endtask

  initial begin
    void'($urandom(11));

    // every word is written first, so that every read has an expected value
    for (int w = 0; w < 256; w++) begin
      @(negedge clock);
      wide.fill(w);
      copy.fill(w);
      leaves.fill(w);
      coefficients.fill(w);
      drive();
      @(posedge clock);
      wide.at_edge();
      copy.at_edge();
      leaves.at_edge();
      coefficients.at_edge();
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      wide.check(wide_read_data);
      copy.check(copy_read_data);
      leaves.check(leaves_read_data);
      coefficients.check(coefficients_read_data);
      wide.choose();
      copy.choose();
      leaves.choose();
      coefficients.choose();
      drive();
      @(posedge clock);
      wide.at_edge();
      copy.at_edge();
      leaves.at_edge();
      coefficients.at_edge();
    end

    $display("reads: %0d, %0d, %0d, %0d; idle cycles after a write with a read word on show: %0d, %0d, %0d, %0d",
             wide.reads, copy.reads, leaves.reads, coefficients.reads, wide.exposed, copy.exposed, leaves.exposed,
             coefficients.exposed);
    if (wide.reads == 0 || copy.reads == 0 || leaves.reads == 0 || coefficients.reads == 0) begin
      report_error("a wrapper was never read");
    end
    if (wide.exposed == 0 || copy.exposed == 0 || leaves.exposed == 0 || coefficients.exposed == 0) begin
      report_error("a wrapper never had an idle cycle after a write while a read word was on show");
    end
    if (error_count != 0) begin
      $display("TEST FAIL sram_wrapper: %0d errors", error_count);
    end else begin
      $display("TEST PASS sram_wrapper");
    end
    $finish;
  end

endmodule
