// ============================================================================
// scan_shift_tb.sv : shift patterns through the eight scan chains
// ============================================================================

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int MAX_LENGTH = 4096;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  logic [CHAINS-1:0] history [$];
  int                errors = 0;

  // Shift mode: both clocks at 25 MHz, resets held inactive
  always #20 clock = ~clock;

  aligner dut (
    .core_clk     (clock),
    .ahb_clk      (clock),
    .core_rst_n   (1'b1),
    .ahb_rst_n    (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_valid    (1'b0),
    .smp_data     ('0),
    .upd_ready    (1'b0),
    .tpl_valid    (1'b0),
    .tpl_data     ('0),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        ('0),
    .hburst       ('0),
    .hprot        ('0),
    .hmastlock    (1'b0),
    .hready       (1'b1),
    .hwdata       ('0),
    .smp_ready    (),
    .upd_valid    (),
    .upd_param    (),
    .upd_scale    (),
    .upd_residual (),
    .tpl_ready    (),
    .hreadyout    (),
    .hresp        (),
    .hrdata       ()
  );

  // One shift cycle: the outputs of the last rising edge are read and the
  // next input is set at the falling edge
  task automatic step(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge clock);
    seen = scan_out;
    scan_in = bits;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;

    // Flush
    repeat (MAX_LENGTH) step('0, seen);

    // Length of each chain from a single one
    foreach (length[chain]) length[chain] = 0;
    step('1, seen);
    for (int cycle = 1; cycle <= MAX_LENGTH; cycle++) begin
      step('0, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (seen[chain] === 1'b1 && length[chain] == 0) length[chain] = cycle;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d has %0d flops", chain, length[chain]);
      if (length[chain] == 0) begin
        $display("scan shift: chain %0d passes no one", chain);
        errors++;
      end
    end

    // Random pattern, each output compared with the input one length earlier
    for (int cycle = 0; cycle < 2 * MAX_LENGTH; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = CHAINS'($urandom);
      history.push_back(bits);
      step(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 || cycle < length[chain]) continue;
        if (seen[chain] !== history[cycle - length[chain]][chain]) begin
          if (errors < 20)
            $display("scan shift: chain %0d cycle %0d out %b expected %b", chain, cycle,
                     seen[chain], history[cycle - length[chain]][chain]);
          errors++;
        end
      end
    end

    if (errors == 0) $display("scan shift: %0d chains passed", CHAINS);
    else $display("scan shift: %0d errors", errors);
    $finish;
  end

endmodule
