// ============================================================================
// aligner_tb.sv : self-checking top-level testbench
// ============================================================================
module aligner_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  PIXELS          = 2048;
  localparam int  EXPECT_WORDS    = 40;
  localparam int  MAX_ITERATIONS  = 3;
  localparam int  ITERATION_LIMIT = 15500;
  localparam int  CLEAR_CYCLES    = 512;
  localparam int  UPDATE_TIMEOUT  = 40000;
  localparam int  ERROR_LIMIT     = 20;
  localparam real AHB_PERIOD      = 12.5;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_SCALE_FLOOR = 12'h00C;
  localparam logic [11:0] ADDR_LAMBDA      = 12'h010;
  localparam logic [11:0] ADDR_PIVOT_FLOOR = 12'h014;
  localparam logic [11:0] ADDR_ITERATIONS  = 12'h018;
  localparam logic [11:0] ADDR_MEDIAN      = 12'h020;
  localparam logic [11:0] ADDR_SCALE       = 12'h024;
  localparam logic [11:0] ADDR_RECIPROCAL  = 12'h028;
  localparam logic [11:0] ADDR_EXPONENT    = 12'h02C;
  localparam logic [11:0] ADDR_ACC         = 12'h100;
  localparam logic [11:0] ADDR_WEIGHT      = 12'h200;

  localparam logic [31:0] ID_VALUE          = 32'h414C_4701;
  localparam logic [31:0] SCALE_FLOOR_RESET = 32'h0000_0008;
  localparam logic [31:0] WEIGHT_RESET      = 32'h0000_FFFF;

  localparam logic [31:0] STATUS_BUSY     = 32'h1;
  localparam logic [31:0] STATUS_FULL     = 32'h2;
  localparam logic [31:0] STATUS_LOADING  = 32'h4;
  localparam logic [31:0] STATUS_SINGULAR = 32'h8;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  // Response codes of the bus model
  localparam int RESP_PENDING = 0;
  localparam int RESP_OKAY    = 1;
  localparam int RESP_ERROR   = 2;
  localparam int RESP_LOST    = 3;
  localparam int RESP_EITHER  = 4;
  localparam int RESP_ANY     = 5;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         smp_valid  = 1'b0;
  wire          smp_ready;
  logic [11:0]  smp_data   = '0;
  wire          upd_valid;
  logic         upd_ready  = 1'b0;
  wire  [143:0] upd_param;
  wire  [15:0]  upd_scale;
  wire  [15:0]  upd_residual;
  logic         tpl_valid  = 1'b0;
  wire          tpl_ready;
  logic [127:0] tpl_data   = '0;
  logic         ahb_clk    = 1'b0;
  logic         ahb_rst_n  = 1'b1;
  logic         hsel       = 1'b0;
  logic [11:0]  haddr      = '0;
  logic [1:0]   htrans     = 2'b00;
  logic         hwrite     = 1'b0;
  logic [2:0]   hsize      = SIZE_WORD;
  logic [2:0]   hburst     = 3'b000;
  logic [3:0]   hprot      = 4'b0011;
  logic         hmastlock  = 1'b0;
  wire          hready;
  logic [31:0]  hwdata     = '0;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;
  wire  [7:0]   scan_out;

  aligner dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_data     (smp_data),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready),
    .upd_param    (upd_param),
    .upd_scale    (upd_scale),
    .upd_residual (upd_residual),
    .tpl_valid    (tpl_valid),
    .tpl_ready    (tpl_ready),
    .tpl_data     (tpl_data),
    .ahb_clk      (ahb_clk),
    .ahb_rst_n    (ahb_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hready       (hready),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Bus with a second slave
  // ==========================================================================
  // hready is the ready of whichever slave owns the data phase, so that the
  // block also sees hready low while another slave inserts wait states.
  logic other_sel         = 1'b0;
  logic dut_data_phase    = 1'b0;
  logic other_data_phase  = 1'b0;
  wire  other_readyout;

  ahb_other_slave other (
    .clk      (ahb_clk),
    .rst_n    (ahb_rst_n),
    .sel      (other_sel),
    .trans    (htrans),
    .ready    (hready),
    .readyout (other_readyout)
  );

  always @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      dut_data_phase   <= 1'b0;
      other_data_phase <= 1'b0;
    end else if (hready) begin
      dut_data_phase   <= hsel;
      other_data_phase <= other_sel;
    end
  end

  assign hready = dut_data_phase   ? hreadyout :
                  other_data_phase ? other_readyout : 1'b1;

  // ==========================================================================
  // Run options, clocks and random numbers
  // ==========================================================================
  real         core_period  = 8.695;
  real         ahb_phase    = 0.0;
  int          seed         = 1;
  string       test_name    = "workload";
  string       case_root    = "tests/cases";
  bit          setup_done   = 1'b0;
  bit          ahb_log      = 1'b0;
  bit          bus_trace    = 1'b0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    ahb_log   = $test$plusargs("ahb_log");
    bus_trace = $test$plusargs("bus_trace");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    ahb_phase = 0.5 + real'((seed * 7919) % 1150) / 100.0;
    $display("aligner_tb: test %s, seed %0d, core period %0.3f ns, ahb phase %0.2f ns",
             test_name, seed, core_period, ahb_phase);
    setup_done = 1'b1;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ahb_phase);
        forever #(AHB_PERIOD / 2.0) ahb_clk = ~ahb_clk;
      end
    join_none
  end

  // ==========================================================================
  // Failure and verdict
  // ==========================================================================
  int errors = 0;

  task automatic finish_bench();
    $display("gate check: %0d gated clock edges", gate_edges);
    if ($test$plusargs("gate_check") && gate_edges == 0) begin
      errors++;
      $display("ERROR gate check: no gated clock edge was seen, so the probes are not bound");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endtask

  // ==========================================================================
  // Test vectors
  // ==========================================================================
  string       case_name;
  logic [31:0] config_words   [0:3];
  logic [15:0] weight_words   [0:63];
  logic [127:0] template_words [0:PIXELS-1];
  logic [11:0] sample_words   [0:MAX_ITERATIONS*PIXELS-1];
  logic [47:0] expect_words   [0:MAX_ITERATIONS*EXPECT_WORDS-1];
  int          case_iterations;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    string files [5];
    folder   = {case_root, "/", name};
    files[0] = {folder, "/config.hex"};
    files[1] = {folder, "/weights.hex"};
    files[2] = {folder, "/template.hex"};
    files[3] = {folder, "/samples.hex"};
    files[4] = {folder, "/expect.hex"};
    foreach (files[i]) begin
      if (!file_exists(files[i])) begin
        fail($sformatf("test vector file %s is missing", files[i]));
        finish_bench();
      end
    end
    case_name = name;
    foreach (config_words[i])   config_words[i]   = '0;
    foreach (sample_words[i])   sample_words[i]   = '0;
    foreach (expect_words[i])   expect_words[i]   = '0;
    $readmemh(files[0], config_words);
    $readmemh(files[1], weight_words);
    $readmemh(files[2], template_words);
    case_iterations = int'(config_words[3]);
    if (case_iterations < 1 || case_iterations > MAX_ITERATIONS) begin
      fail($sformatf("case %s gives %0d iterations", name, case_iterations));
      finish_bench();
    end
    $readmemh(files[3], sample_words, 0, case_iterations * PIXELS - 1);
    $readmemh(files[4], expect_words, 0, case_iterations * EXPECT_WORDS - 1);
    $display("case %s: %0d iterations", name, case_iterations);
  endtask

  function automatic logic [47:0] expected(int iteration, int index);
    return expect_words[iteration * EXPECT_WORDS + index];
  endfunction

  // ==========================================================================
  // AHB master
  // ==========================================================================
  typedef struct {
    logic        write;
    logic        to_dut;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          tag;
    int          expect_status;
    bit          check_data;
    logic [31:0] value;
    logic [31:0] mask;
    string       what;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_next_tag         = 0;
  int           ahb_last_started_tag = -1;
  int           ahb_status        [int];
  logic [31:0]  ahb_rdata         [int];
  bit           ahb_in_core_reset [int];
  realtime      ahb_start_time    [int];
  int           ahb_other_percent = 0;
  int           ahb_idle_percent  = 0;
  bit           ahb_release_armed = 1'b0;
  realtime      ahb_release_time  = 0.0;

  ahb_request_t address_request;
  ahb_request_t data_request;
  bit           address_valid = 1'b0;
  bit           data_valid    = 1'b0;
  bit           error_first   = 1'b0;
  int           wait_count    = 0;

  // Address phase
  // Idle cycles drive hsel with IDLE or BUSY and a live address, which the
  // block must ignore.
  task automatic ahb_drive_address(input bit direct = 1'b0);
    ahb_request_t request;
    address_valid = 1'b0;
    hburst    <= 3'(random_word());
    hprot     <= 4'(random_word());
    hmastlock <= random_chance(10);
    if (ahb_queue.size() == 0 || (!direct && random_chance(ahb_idle_percent))) begin
      hsel      <= random_chance(50);
      other_sel <= 1'b0;
      htrans    <= {1'b0, random_chance(50)};
      haddr     <= ADDR_LAMBDA;
      hwrite    <= 1'b1;
      hsize     <= SIZE_WORD;
      return;
    end
    if (!direct && random_chance(ahb_other_percent)) begin
      request.write  = random_chance(50);
      request.to_dut = 1'b0;
      request.size   = SIZE_WORD;
      request.addr   = 12'(random_word()) & 12'hFFC;
      request.wdata  = random_word();
      request.tag    = -1;
    end else begin
      request = ahb_queue.pop_front();
      ahb_start_time[request.tag] = $realtime;
      ahb_last_started_tag        = request.tag;
    end
    address_request = request;
    address_valid   = 1'b1;
    hsel      <= request.to_dut;
    other_sel <= !request.to_dut;
    htrans    <= {1'b1, random_chance(30)};
    haddr     <= request.addr;
    hwrite    <= request.write;
    hsize     <= request.size;
  endtask

  // Read data holds from one OKAY read to the last cycle of the next
  logic [31:0] hrdata_hold = '0;

  // The master is a clocked block rather than a waiting process, so that it
  // samples the bus before the edge's register updates.
  always @(posedge ahb_clk) begin : ahb_master
    if (!setup_done) begin
      hsel <= 1'b0;

    // Reset, with a synchronous release
    end else if (!ahb_rst_n) begin
        hrdata_hold <= '0;
        if (address_valid && address_request.tag >= 0) begin
          ahb_status[address_request.tag] = RESP_LOST;
          ahb_check(address_request, RESP_LOST, '0);
        end
        if (data_valid && data_request.tag >= 0) begin
          ahb_status[data_request.tag] = RESP_LOST;
          ahb_check(data_request, RESP_LOST, '0);
        end
        address_valid = 1'b0;
        data_valid    = 1'b0;
        error_first   = 1'b0;
        wait_count    = 0;
        hsel      <= 1'b0;
        other_sel <= 1'b0;
        htrans    <= 2'b00;
        if (ahb_release_armed && $realtime >= ahb_release_time) begin
          ahb_release_armed = 1'b0;
          ahb_rst_n <= 1'b1;
          ahb_drive_address(1'b1);
        end

    end else begin
      // Read data hold, sampled before this edge's updates
      if (data_valid && data_request.to_dut && hready && !data_request.write && !hresp)
        hrdata_hold <= hrdata;
      else if (hrdata !== hrdata_hold)
        fail($sformatf("hrdata changed to 0x%08h outside the last cycle of an OKAY read, held 0x%08h",
                       hrdata, hrdata_hold));

      // Response protocol of the block
      if (data_valid && data_request.to_dut) begin
        if (!hreadyout) begin
          if (error_first)
            fail("ERROR response: first cycle not followed by hreadyout high");
          if (hresp)
            error_first = 1'b1;
        end else begin
          if (hresp && !error_first)
            fail($sformatf("ERROR response at 0x%03h without its first cycle", data_request.addr));
          if (!hresp && error_first)
            fail($sformatf("ERROR response at 0x%03h ended with OKAY", data_request.addr));
        end
      end

      // Data phase end and next address phase
      if (hready) begin
        if (data_valid && data_request.tag >= 0) begin
          ahb_status[data_request.tag] = (data_request.to_dut && hresp) ? RESP_ERROR : RESP_OKAY;
          ahb_rdata[data_request.tag]  = hrdata;
          ahb_check(data_request, ahb_status[data_request.tag], hrdata);
          if (ahb_log)
            $display("[%0.3f ns] AHB %0d %s 0x%03h size %0d wdata 0x%08h: %s 0x%08h, %0d waits",
                     $realtime, data_request.tag, data_request.write ? "write" : "read",
                     data_request.addr, data_request.size, data_request.wdata,
                     response_name(ahb_status[data_request.tag]), hrdata, wait_count);
          if (data_request.addr == ADDR_ID && !data_request.write && data_request.size == SIZE_WORD
              && wait_count != 0)
            fail($sformatf("ID read took %0d wait states", wait_count));
        end
        data_valid   = address_valid;
        data_request = address_request;
        error_first  = 1'b0;
        wait_count   = 0;
        if (address_valid) begin
          if (address_request.tag >= 0)
            ahb_in_core_reset[address_request.tag] = !core_rst_n;
          hwdata <= address_request.write ? address_request.wdata : random_word();
        end
        ahb_drive_address();
      end else begin
        wait_count++;
      end
    end
  end

  // Idle bus response and AHB reset
  always @(posedge ahb_clk) begin
    if (bus_trace)
      $display("[%0.3f ns] bus sel %b trans %b addr 0x%03h write %b size %0d wdata 0x%08h ready %b readyout %b resp %b rdata 0x%08h",
               $realtime, hsel, htrans, haddr, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata);
    if (setup_done && !ahb_rst_n && (!hreadyout || hresp))
      fail("hreadyout low or hresp high during AHB reset");
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  function automatic string response_name(int status);
    case (status)
      RESP_PENDING: return "PENDING";
      RESP_OKAY:    return "OKAY";
      RESP_ERROR:   return "ERROR";
      RESP_LOST:    return "LOST";
      default:      return "EITHER";
    endcase
  endfunction

  // Every response is judged here, once. A core register access whose
  // address phase ended in core reset must end with ERROR.
  task automatic ahb_check(input ahb_request_t request, input int status, input logic [31:0] data);
    string label;
    if (request.expect_status == RESP_ANY)
      return;
    label = $sformatf("%s %s 0x%03h", request.what, request.write ? "write" : "read", request.addr);
    if (ahb_in_core_reset[request.tag] && request.addr != ADDR_ID && status == RESP_OKAY)
      fail({label, ": OKAY for a core register in core reset"});
    if (request.expect_status == RESP_EITHER) begin
      if (status != RESP_OKAY && status != RESP_ERROR)
        fail({label, ": ", response_name(status)});
    end else if (status != request.expect_status) begin
      fail({label, ": ", response_name(status), ", expected ", response_name(request.expect_status)});
    end
    if (request.check_data && status == RESP_OKAY && ((data ^ request.value) & request.mask) != 0)
      fail($sformatf("%s: 0x%08h, expected 0x%08h (mask 0x%08h)", label, data, request.value,
                     request.mask));
  endtask

  task automatic ahb_post(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, input int expect_status, input bit check_data,
                          input logic [31:0] value, input logic [31:0] mask, input string what,
                          output int tag);
    ahb_request_t request;
    tag                   = ahb_next_tag++;
    request.write         = write;
    request.to_dut        = 1'b1;
    request.size          = size;
    request.addr          = addr;
    request.wdata         = wdata;
    request.tag           = tag;
    request.expect_status = expect_status;
    request.check_data    = check_data;
    request.value         = value;
    request.mask          = mask;
    request.what          = what;
    ahb_status[tag]        = RESP_PENDING;
    ahb_in_core_reset[tag] = 1'b0;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(input int tag);
    int cycles;
    cycles = 0;
    while (ahb_status[tag] == RESP_PENDING) begin
      @(posedge ahb_clk);
      cycles++;
      if (cycles == 5000) begin
        fail($sformatf("AHB transfer %0d not answered after 5,000 cycles", tag));
        finish_bench();
      end
    end
  endtask

  task automatic ahb_drain();
    ahb_wait(ahb_next_tag - 1);
  endtask

  task automatic post_write(input logic [11:0] addr, input logic [31:0] data,
                            input int expect_status = RESP_OKAY, input string what = "",
                            input logic [2:0] size = SIZE_WORD);
    int tag;
    ahb_post(1'b1, addr, data, size, expect_status, 1'b0, '0, '0, what, tag);
  endtask

  task automatic post_read(input logic [11:0] addr, input int expect_status = RESP_OKAY,
                           input string what = "", input logic [2:0] size = SIZE_WORD);
    int tag;
    ahb_post(1'b0, addr, '0, size, expect_status, 1'b0, '0, '0, what, tag);
  endtask

  task automatic post_expect(input logic [11:0] addr, input logic [31:0] value,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    int tag;
    ahb_post(1'b0, addr, '0, SIZE_WORD, RESP_OKAY, 1'b1, value, mask, what, tag);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input int expect_status = RESP_OKAY, input logic [2:0] size = SIZE_WORD);
    post_write(addr, data, expect_status, "", size);
    ahb_drain();
  endtask

  task automatic reg_write_status(input logic [11:0] addr, input logic [31:0] data, output int status);
    int tag;
    ahb_post(1'b1, addr, data, SIZE_WORD, RESP_EITHER, 1'b0, '0, '0, "", tag);
    ahb_wait(tag);
    status = ahb_status[tag];
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data,
                          input int expect_status = RESP_OKAY, input logic [2:0] size = SIZE_WORD);
    int tag;
    ahb_post(1'b0, addr, '0, size, expect_status, 1'b0, '0, '0, "", tag);
    ahb_wait(tag);
    data = ahb_rdata[tag];
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    post_expect(addr, value, mask, what);
    ahb_drain();
  endtask

  // Pipelined reads, each checked against its expected value
  string batch_label = "";

  task automatic batch_add(input logic [11:0] addr, input logic [31:0] value);
    post_expect(addr, value, 32'hFFFF_FFFF, batch_label);
  endtask

  task automatic batch_check(input string what);
    ahb_drain();
  endtask

  // Reset values of every register
  task automatic check_reset_values(input string what, input bit with_status = 1'b1);
    batch_label = what;
    batch_add(ADDR_ID, ID_VALUE);
    batch_add(ADDR_CTRL, 32'h0);
    if (with_status)
      batch_add(ADDR_STATUS, 32'h0);
    batch_add(ADDR_SCALE_FLOOR, SCALE_FLOOR_RESET);
    batch_add(ADDR_LAMBDA, 32'h0);
    batch_add(ADDR_PIVOT_FLOOR, 32'h0);
    batch_add(ADDR_ITERATIONS, 32'h0);
    batch_add(ADDR_MEDIAN, 32'h0);
    batch_add(ADDR_SCALE, 32'h0);
    batch_add(ADDR_RECIPROCAL, 32'h0);
    batch_add(ADDR_EXPONENT, 32'h0);
    for (int t = 0; t < 28; t++) begin
      batch_add(ADDR_ACC + 12'(8 * t), 32'h0);
      batch_add(ADDR_ACC + 12'(8 * t + 4), 32'h0);
    end
    for (int n = 0; n < 64; n++)
      batch_add(ADDR_WEIGHT + 12'(4 * n), WEIGHT_RESET);
    batch_check(what);
  endtask

  // Results of an iteration, read back over the bus
  task automatic check_results(input int iteration);
    logic [47:0] value;
    string       what;
    what = $sformatf("%s iteration %0d results", case_name, iteration);
    batch_label = what;
    batch_add(ADDR_MEDIAN, {23'h0, expected(iteration, 0)[8:0]});
    batch_add(ADDR_SCALE, {16'h0, expected(iteration, 1)[15:0]});
    batch_add(ADDR_RECIPROCAL, {8'h0, expected(iteration, 2)[23:0]});
    batch_add(ADDR_EXPONENT, {27'h0, expected(iteration, 3)[4:0]});
    for (int t = 0; t < 28; t++) begin
      value = expected(iteration, 12 + t);
      batch_add(ADDR_ACC + 12'(8 * t), value[31:0]);
      batch_add(ADDR_ACC + 12'(8 * t + 4), {{16{value[47]}}, value[47:32]});
    end
    batch_check(what);
    reg_expect(ADDR_STATUS, expected(iteration, 4)[0] ? STATUS_SINGULAR : 32'h0, STATUS_SINGULAR,
               "singular");
  endtask

  // Configuration of the loaded case
  task automatic program_case();
    batch_label = "configuration";
    post_write(ADDR_CTRL, 32'h0, RESP_OKAY, batch_label);
    post_write(ADDR_SCALE_FLOOR, config_words[0], RESP_OKAY, batch_label);
    post_write(ADDR_LAMBDA, config_words[1], RESP_OKAY, batch_label);
    post_write(ADDR_PIVOT_FLOOR, config_words[2], RESP_OKAY, batch_label);
    for (int n = 0; n < 64; n++)
      post_write(ADDR_WEIGHT + 12'(4 * n), {16'h0, weight_words[n]}, RESP_OKAY, batch_label);
    batch_add(ADDR_SCALE_FLOOR, {16'h0, config_words[0][15:0]});
    batch_add(ADDR_LAMBDA, config_words[1]);
    batch_add(ADDR_PIVOT_FLOOR, config_words[2]);
    batch_add(ADDR_WEIGHT, {16'h0, weight_words[0]});
    batch_add(ADDR_WEIGHT + 12'd252, {16'h0, weight_words[63]});
    ahb_drain();
  endtask

  // ==========================================================================
  // Stream monitor
  // ==========================================================================
  longint       cycle              = 0;
  longint       release_cycle      = 0;
  bit           iteration_running  = 1'b0;
  longint       iteration_start    = 0;
  int           samples_taken      = 0;
  bit           loading            = 1'b0;
  int           beats_taken        = 0;
  int           updates_taken      = 0;
  int           iteration_max      = 0;
  int           iteration_last     = 0;
  longint       upd_rise_cycle     = 0;
  longint       last_update_cycle  = 0;
  bit           check_updates      = 1'b0;
  int           expect_iteration   = 0;
  bit           previous_valid     = 1'b0;
  bit           previous_fire      = 1'b0;
  bit           held_known         = 1'b0;
  logic [175:0] held_update        = '0;
  int           upd_ready_percent  = 100;

  wire [175:0] update_outputs = {upd_residual, upd_scale, upd_param};

  task automatic check_update();
    logic [47:0] value;
    int          iteration;
    iteration = expect_iteration;
    expect_iteration++;
    if (!check_updates)
      return;
    if (iteration >= case_iterations) begin
      fail($sformatf("%s: update %0d beyond the case's %0d iterations", case_name, iteration,
                     case_iterations));
      return;
    end
    for (int i = 0; i < 6; i++) begin
      value = expected(iteration, 6 + i);
      if (upd_param[24*i +: 24] != value[23:0])
        fail($sformatf("%s iteration %0d: upd_param[%0d] = 0x%06h, expected 0x%06h", case_name,
                       iteration, i, upd_param[24*i +: 24], value[23:0]));
      if (expected(iteration, 4)[0] && value[23:0] != 24'h0)
        fail($sformatf("%s iteration %0d: vectors give a nonzero parameter for a singular solve",
                       case_name, iteration));
    end
    if (upd_scale != expected(iteration, 1)[15:0])
      fail($sformatf("%s iteration %0d: upd_scale = 0x%04h, expected 0x%04h", case_name, iteration,
                     upd_scale, expected(iteration, 1)[15:0]));
    if (upd_residual != expected(iteration, 5)[15:0])
      fail($sformatf("%s iteration %0d: upd_residual = 0x%04h, expected 0x%04h", case_name,
                     iteration, upd_residual, expected(iteration, 5)[15:0]));
  endtask

  always @(posedge core_rst_n) release_cycle = cycle;

  always @(posedge core_clk) begin
    bit sample_fire;
    bit beat_fire;
    bit update_fire;
    cycle++;
    upd_ready <= (upd_ready_percent >= 100) ? 1'b1 : random_chance(upd_ready_percent);
    if (!core_rst_n) begin
      if (smp_ready || tpl_ready || upd_valid)
        fail("smp_ready, tpl_ready or upd_valid high during core reset");
      iteration_running = 1'b0;
      samples_taken     = 0;
      loading           = 1'b0;
      beats_taken       = 0;
      previous_valid    = 1'b0;
      previous_fire     = 1'b0;
      held_known        = 1'b0;
    end else begin
      sample_fire = smp_valid && smp_ready;
      beat_fire   = tpl_valid && tpl_ready;
      update_fire = upd_valid && upd_ready;

      // Ports leaving reset
      if (tpl_ready && cycle - release_cycle < CLEAR_CYCLES)
        fail($sformatf("tpl_ready %0d cycles after core reset, before the histogram clear",
                       cycle - release_cycle));
      if (sample_fire && beat_fire)
        fail("sample and template beat taken in one cycle");

      // Update handshake and held outputs
      if (previous_fire && upd_valid)
        fail("upd_valid high in the cycle after its transfer");
      if (previous_valid && !previous_fire && !upd_valid)
        fail("upd_valid lowered before its transfer");
      if (previous_valid && !previous_fire && update_outputs != held_update)
        fail("update outputs changed while upd_valid was high");
      if (!upd_valid && held_known && update_outputs != held_update)
        fail($sformatf("update outputs changed between updates, %0d cycles after the last transfer",
                       cycle - last_update_cycle));
      if (upd_valid && !previous_valid)
        upd_rise_cycle = cycle;
      if (upd_valid) begin
        held_update = update_outputs;
        held_known  = 1'b1;
      end
      previous_valid = upd_valid;
      previous_fire  = update_fire;

      // Template load
      if (beat_fire) begin
        if (iteration_running)
          fail("template beat taken during an iteration");
        if (!loading) begin
          loading     = 1'b1;
          beats_taken = 0;
        end
        beats_taken++;
        if (beats_taken == PIXELS)
          loading = 1'b0;
      end

      // Samples
      if (sample_fire) begin
        if (loading)
          fail("sample taken during a template load");
        if (!iteration_running) begin
          iteration_running = 1'b1;
          iteration_start   = cycle;
          samples_taken     = 0;
        end
        if (samples_taken == PIXELS)
          fail("more than 2,048 samples taken in one iteration");
        samples_taken++;
      end

      // Update transfer
      if (update_fire) begin
        if (!iteration_running || samples_taken != PIXELS)
          fail($sformatf("update taken after %0d samples", samples_taken));
        last_update_cycle = cycle;
        iteration_last = int'(cycle - iteration_start + 1);
        if (iteration_last > iteration_max)
          iteration_max = iteration_last;
        check_update();
        iteration_running = 1'b0;
        updates_taken++;
      end
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // Every gate edge must belong to an access that the bench expects from its
  // own view of the block. A beat, a sample or a pass 2 pixel grants its gates
  // a number of edges to be spent within a window, and an edge without a
  // grant fails.

  // The cell count is the block's default, since a netlist under test takes
  // no parameter from the bench.
  localparam int MAC_CELLS     = 5;
  localparam int PIXEL_CYCLES  = (28 + MAC_CELLS - 1) / MAC_CELLS;

  // Gate numbers
  localparam int GATE_RECORD   = 0;
  localparam int GATE_ERROR    = 4;
  localparam int GATE_HIST     = 8;
  localparam int GATE_MAC      = 10;
  localparam int GATES         = GATE_MAC + MAC_CELLS;

  // Access window and phase lengths in cycles
  localparam int ACCESS_WINDOW = 8;
  localparam int MEDIAN_LEAST  = 256;
  localparam int MEDIAN_BUDGET = 264;
  localparam int PASS2_BUDGET  = PIXELS * PIXEL_CYCLES + 21;

  // tb/gate_bind.sv puts a probe on every gate cell, which marks its rising
  // edges in the RTL and in a netlist alike. Sign-off builds the bench
  // without it, because its bench may not reach inside the design, and the
  // check then sees no edge. +gate_check makes a run without edges fail.
  bit     gate_rose [GATES];
  longint gate_edges = 0;

  // Gate number from the generate block in the probe's path, which names
  // the gate in the RTL and in a netlist
  function automatic int gate_index(string path);
    string blocks [4] = '{"g_record[", "g_error[", "g_hist[", "g_cell["};
    int    firsts [4] = '{GATE_RECORD, GATE_ERROR, GATE_HIST, GATE_MAC};
    int    counts [4] = '{4, 4, 2, MAC_CELLS};
    int    width;
    int    number;
    foreach (blocks[k]) begin
      width = blocks[k].len();
      for (int i = 0; i + width < path.len(); i++) begin
        if (path.substr(i, i + width - 1) != blocks[k])
          continue;
        number = path.getc(i + width) - "0";
        if (number >= 0 && number < counts[k])
          return firsts[k] + number;
      end
    end
    return -1;
  endfunction

  // Gate held open for the failing run of the check
  function automatic bit gate_held_open(int gate);
    int quarter;
    return $value$plusargs("open_record_gate=%d", quarter) && gate == GATE_RECORD + quarter;
  endfunction

  bit     gate_armed       = 1'b0;
  bit     gate_clearing    = 1'b0;
  string  gate_operation   = "power-up";
  int     gate_beats       = 0;
  int     gate_samples     = 0;
  int     gate_iteration   = 0;
  longint gate_pass1_end   = -1;
  longint gate_pass2_start = -1;
  int     gate_credit      [GATES];
  longint gate_open_until  [GATES];

  function automatic string gate_name(int gate);
    if (gate < GATE_ERROR)
      return $sformatf("g_record[%0d].u_gate", gate - GATE_RECORD);
    if (gate < GATE_HIST)
      return $sformatf("g_error[%0d].u_gate", gate - GATE_ERROR);
    if (gate < GATE_MAC)
      return $sformatf("g_hist[%0d].u_gate", gate - GATE_HIST);
    return $sformatf("u_mac_array.g_cell[%0d].u_gate", gate - GATE_MAC);
  endfunction

  function automatic void gate_grant(int gate, int edges, int window);
    if (cycle > gate_open_until[gate])
      gate_credit[gate] = 0;
    gate_credit[gate] += edges;
    if (cycle + window > gate_open_until[gate])
      gate_open_until[gate] = cycle + window;
  endfunction

  function automatic void gate_restart();
    gate_clearing    = 1'b1;
    gate_operation   = "core reset";
    gate_beats       = 0;
    gate_samples     = 0;
    gate_iteration   = 0;
    gate_pass1_end   = -1;
    gate_pass2_start = -1;
    foreach (gate_credit[g]) begin
      gate_credit[g]     = 0;
      gate_open_until[g] = -1;
    end
  endfunction

  // The probes are read a quarter period after each edge, when every gated
  // edge of the cycle has been marked.
  always @(posedge core_clk) begin : gate_check
    bit     in_reset;
    bit     beat_fire;
    bit     sample_fire;
    bit     update_fire;
    bit     ready_seen;
    bit     permitted;
    bit     rose [GATES];
    int     quarter;
    int     pixel;
    longint offset;

    in_reset    = !core_rst_n;
    beat_fire   = tpl_valid && tpl_ready && core_rst_n;
    sample_fire = smp_valid && smp_ready && core_rst_n;
    update_fire = upd_valid && upd_ready && core_rst_n;
    ready_seen  = tpl_ready;
    #(core_period / 4.0);
    rose      = gate_rose;
    gate_rose = '{default: 1'b0};
    foreach (rose[g])
      gate_edges += rose[g];

    if (in_reset) begin
      gate_armed = 1'b1;
      gate_restart();
    end

    // Edges of this cycle
    if (gate_armed && !scan_en) begin
      for (int g = 0; g < GATES; g++) begin
        if (!rose[g])
          continue;
        if (cycle > gate_open_until[g])
          gate_credit[g] = 0;

        // Pass 2 start at the accumulator clear
        if (g >= GATE_MAC && gate_pass1_end >= 0 && gate_pass2_start < 0) begin
          if (cycle - gate_pass1_end < MEDIAN_LEAST) begin
            fail($sformatf("clock gate %s passed an edge %0d cycles after the last sample, in the median scan",
                           gate_name(g), cycle - gate_pass1_end));
            continue;
          end
          gate_pass2_start = cycle;
          gate_operation   = "pass 2";
          for (int other = GATE_MAC; other < GATES; other++)
            gate_grant(other, PASS2_BUDGET, PASS2_BUDGET - 1);
        end

        permitted = g == GATE_HIST && gate_clearing;
        if (!permitted && gate_credit[g] > 0) begin
          gate_credit[g]--;
          permitted = 1'b1;
        end
        if (!permitted)
          fail($sformatf("clock gate %s passed an edge in %s with no access of its own",
                         gate_name(g), gate_operation));
      end
    end

    if (!in_reset) begin
      if (gate_clearing)
        gate_operation = ready_seen ? "idle" : "clear";
      if (ready_seen)
        gate_clearing = 1'b0;

      // Template beats, one write each
      if (beat_fire) begin
        gate_operation = "template load";
        gate_grant(GATE_RECORD + gate_beats / 512, 1, ACCESS_WINDOW);
        gate_beats = (gate_beats + 1) % PIXELS;
        if (gate_beats == 0)
          gate_operation = "idle";
      end

      // Samples, each a template read, an error write and a count update
      if (sample_fire && gate_samples < PIXELS) begin
        quarter = gate_samples / 512;
        if (gate_samples == 0) begin
          gate_operation = "pass 1";
          gate_grant(GATE_HIST + (1 - gate_iteration % 2), 512, 512 + ACCESS_WINDOW);
        end
        gate_grant(GATE_RECORD + quarter, 2, ACCESS_WINDOW);
        gate_grant(GATE_ERROR + quarter, 1, ACCESS_WINDOW);
        gate_grant(GATE_HIST + gate_iteration % 2, 3, ACCESS_WINDOW);
        gate_samples++;
        if (gate_samples == PIXELS) begin
          gate_pass1_end = cycle;
          gate_operation = "median scan";
          gate_grant(GATE_HIST + gate_iteration % 2, 512, ACCESS_WINDOW + MEDIAN_BUDGET);
        end
      end

      // Pass 2 pixels in ascending order
      if (gate_pass2_start >= 0) begin
        offset = cycle - gate_pass2_start;
        if (offset % PIXEL_CYCLES == 0 && offset / PIXEL_CYCLES < PIXELS) begin
          pixel = int'(offset / PIXEL_CYCLES);
          gate_grant(GATE_RECORD + pixel / 512, 2, ACCESS_WINDOW);
          gate_grant(GATE_ERROR + pixel / 512, 2, ACCESS_WINDOW);
        end
        if (offset == PASS2_BUDGET)
          gate_operation = "solve";
      end

      // Update and next histogram bank
      if (update_fire) begin
        gate_iteration++;
        gate_samples     = 0;
        gate_pass1_end   = -1;
        gate_pass2_start = -1;
        gate_operation   = "idle";
      end
    end
  end

  // ==========================================================================
  // Stream drivers
  // ==========================================================================
  bit stream_abort = 1'b0;

  // Clocked drivers, so that a transfer is judged on the values before the
  // edge. A start task raises valid at once, ahead of the next edge.
  bit template_run     = 1'b0;
  int template_next    = 0;
  int template_gap     = 0;
  bit samples_run      = 1'b0;
  int samples_next     = 0;
  int samples_gap      = 0;
  int samples_base     = 0;
  bit samples_hold     = 1'b0;

  always @(posedge core_clk) begin : template_driver
    if (template_run) begin
      if (tpl_valid && tpl_ready && core_rst_n)
        template_next++;
      if (stream_abort || template_next == PIXELS) begin
        template_run = 1'b0;
        tpl_valid <= 1'b0;
      end else if (!tpl_valid || tpl_ready) begin
        if (template_gap > 0 && random_chance(template_gap)) begin
          tpl_valid <= 1'b0;
          tpl_data  <= {4{random_word()}};
        end else begin
          tpl_valid <= 1'b1;
          tpl_data  <= template_words[template_next];
        end
      end
    end
  end

  always @(posedge core_clk) begin : sample_driver
    if (samples_run) begin
      if (smp_valid && smp_ready && core_rst_n)
        samples_next++;
      if (stream_abort || samples_next == PIXELS) begin
        samples_run = 1'b0;
        if (!samples_hold || stream_abort)
          smp_valid <= 1'b0;
      end else if (!smp_valid || smp_ready) begin
        if (samples_gap > 0 && random_chance(samples_gap)) begin
          smp_valid <= 1'b0;
          smp_data  <= 12'(random_word());
        end else begin
          smp_valid <= 1'b1;
          smp_data  <= sample_words[samples_base + samples_next];
        end
      end
    end
  end

  task automatic start_template(input int gap_percent);
    template_gap  = gap_percent;
    template_next = 0;
    template_run  = 1'b1;
    tpl_valid <= 1'b1;
    tpl_data  <= template_words[0];
  endtask

  task automatic load_template(input int gap_percent);
    start_template(gap_percent);
    wait (!template_run);
  endtask

  task automatic start_samples(input int iteration, input int gap_percent, input bit hold_valid);
    samples_gap  = gap_percent;
    samples_base = iteration * PIXELS;
    samples_hold = hold_valid;
    samples_next = 0;
    samples_run  = 1'b1;
    smp_valid <= 1'b1;
    smp_data  <= sample_words[samples_base];
  endtask

  task automatic send_samples(input int iteration, input int gap_percent, input bit hold_valid);
    start_samples(iteration, gap_percent, hold_valid);
    wait (!samples_run);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ahb(input int count);
    repeat (count) @(posedge ahb_clk);
  endtask

  task automatic wait_updates(input int target);
    int cycles;
    cycles = 0;
    while (updates_taken < target) begin
      @(posedge core_clk);
      cycles++;
      if (cycles == UPDATE_TIMEOUT) begin
        fail($sformatf("no update within %0d cycles", UPDATE_TIMEOUT));
        finish_bench();
      end
    end
  endtask

  task automatic wait_tpl_ready();
    int cycles;
    cycles = 0;
    while (!tpl_ready) begin
      @(posedge core_clk);
      cycles++;
      if (cycles == CLEAR_CYCLES + 200) begin
        fail("tpl_ready not high 712 cycles after core reset");
        finish_bench();
      end
    end
  endtask

  // A whole iteration with its samples, update and read-back
  task automatic run_iteration(input int iteration, input int gap_percent, input bit read_back);
    int target;
    target = updates_taken + 1;
    expect_iteration = iteration;
    send_samples(iteration, gap_percent, 1'b0);
    wait_updates(target);
    if (read_back)
      check_results(iteration);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  realtime core_release_time = 0.0;

  task automatic check_ports_in_reset(input string what);
    if (smp_ready || tpl_ready || upd_valid)
      fail($sformatf("smp_ready, tpl_ready or upd_valid high just after %s", what));
  endtask

  // Asserted now, released after length_ns without regard to the clock
  task automatic core_reset_pulse(input real length_ns);
    core_rst_n   <= 1'b0;
    stream_abort = 1'b1;
    #0.2;
    check_ports_in_reset("core reset assertion");
    #(length_ns - 0.2);
    core_rst_n   <= 1'b1;
    stream_abort = 1'b0;
    core_release_time = $realtime;
  endtask

  // Asserted now, released at the first ahb_clk edge after length_ns
  task automatic ahb_reset_pulse(input real length_ns);
    ahb_rst_n <= 1'b0;
    hsel      <= 1'b0;
    other_sel <= 1'b0;
    htrans    <= 2'b00;
    #0.2;
    if (!hreadyout || hresp)
      fail("hreadyout low or hresp high just after AHB reset assertion");
    ahb_release_time  = $realtime - 0.2 + length_ns;
    ahb_release_armed = 1'b1;
    wait (ahb_rst_n);
  endtask

  // A write at release, repeated until the core domain answers
  task automatic write_after_core_reset(input logic [11:0] addr, input logic [31:0] value);
    int          status;
    realtime     started;
    logic [31:0] written;
    for (int attempt = 0; attempt < 16; attempt++) begin
      written = value + 32'(attempt);
      started = $realtime;
      reg_write_status(addr, written, status);
      if (status == RESP_OKAY)
        break;
      if (started > core_release_time + 4.0 * core_period + 4.0 * AHB_PERIOD)
        fail($sformatf("core register refused %0.1f ns after core reset release",
                       started - core_release_time));
    end
    if (status != RESP_OKAY) begin
      fail("core registers never answered after core reset");
      return;
    end
    reg_expect(addr, written, 32'hFFFF_FFFF, "first write after core reset");
  endtask

  // Both resets fall after time zero, so that asynchronous resets see an edge
  task automatic power_up();
    #1.0;
    core_rst_n <= 1'b0;
    ahb_rst_n  <= 1'b0;
    wait_core(6);
    @(posedge ahb_clk);
    ahb_rst_n  <= 1'b1;
    #(random_range(1, 8000) / 1000.0);
    core_rst_n <= 1'b1;
    core_release_time = $realtime;

    // The bus side sees the core leave reset about two cycles of each clock later
    wait_core(4);
    wait_ahb(4);
  endtask

  // Wait from the first sample of the running iteration
  task automatic wait_iteration_cycle(input int offset);
    while (!iteration_running)
      @(posedge core_clk);
    while (cycle - iteration_start < offset)
      @(posedge core_clk);
  endtask

  // ==========================================================================
  // Bus traffic during an iteration
  // ==========================================================================
  bit chatter_on = 1'b0;

  task automatic ahb_chatter();
    logic [31:0] data;
    int          entry;
    while (chatter_on) begin
      entry = random_range(0, 63);
      case (random_range(0, 3))
        0: reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        1: reg_expect(ADDR_WEIGHT + 12'(4 * entry), {16'h0, weight_words[entry]}, 32'hFFFF_FFFF,
                      "weight during an iteration");
        2: reg_read(ADDR_STATUS, data);
        default: reg_read(ADDR_MEDIAN, data);
      endcase
      wait_ahb(random_range(0, 20));
    end
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================
  task automatic test_workload();
    int target;
    power_up();
    load_case("workload");
    wait_tpl_ready();
    program_case();
    load_template(0);
    reg_write(ADDR_CTRL, 32'h1);
    check_updates     = 1'b1;
    upd_ready_percent = 100;
    expect_iteration  = 0;
    iteration_max     = 0;
    target = updates_taken + case_iterations;
    for (int k = 0; k < case_iterations; k++)
      send_samples(k, 0, k < case_iterations - 1);
    wait_updates(target);
    $display("FIGURE iteration_cycles %0d", iteration_max);
    if (iteration_max > ITERATION_LIMIT)
      fail($sformatf("iteration takes %0d cycles, above %0d", iteration_max, ITERATION_LIMIT));
    check_results(case_iterations - 1);
    reg_expect(ADDR_ITERATIONS, 32'(case_iterations), 32'hFFFF_FFFF, "ITERATIONS");
    reg_expect(ADDR_STATUS, STATUS_FULL, 32'hFFFF_FFFF, "STATUS after the workload");
  endtask

  // ==========================================================================
  // Test: random back-pressure
  // ==========================================================================
  task automatic test_backpressure();
    ahb_other_percent = 30;
    ahb_idle_percent  = 20;
    power_up();
    load_case("workload");
    wait_tpl_ready();
    program_case();
    check_updates     = 1'b1;
    upd_ready_percent = random_range(20, 70);

    load_template(random_range(10, 50));
    reg_write(ADDR_CTRL, 32'h1);
    for (int k = 0; k < case_iterations; k++) begin
      chatter_on = 1'b1;
      fork
        ahb_chatter();
        begin
          // Template beat and sample valid in the same idle cycle
          if (k > 0)
            fork
              load_template(random_range(0, 40));
              begin
                expect_iteration = k;
                send_samples(k, random_range(0, 40), 1'b0);
              end
            join
          else
            run_iteration(k, random_range(10, 50), 1'b0);
          wait_updates(k + 1);
          chatter_on = 1'b0;
        end
      join
      check_results(k);
      reg_expect(ADDR_STATUS, STATUS_FULL, STATUS_FULL | STATUS_LOADING | STATUS_BUSY,
                 "STATUS between iterations");
    end
    reg_expect(ADDR_ITERATIONS, 32'(case_iterations), 32'hFFFF_FFFF, "ITERATIONS");
  endtask

  // ==========================================================================
  // Test: extreme data
  // ==========================================================================
  task automatic test_extremes();
    string names [11];
    int    solve_offset;
    names = '{"zero_error", "bin0_1024", "bin0_1025", "max_error", "one_bin", "singular",
              "flat_floor", "large", "tukey", "collinear", "floor_equal"};
    ahb_other_percent = 10;
    power_up();
    wait_tpl_ready();
    check_updates     = 1'b1;
    upd_ready_percent = 100;
    solve_offset      = 0;
    foreach (names[i]) begin
      load_case(names[i]);
      program_case();
      load_template(0);
      reg_write(ADDR_CTRL, 32'h1);
      for (int k = 0; k < case_iterations; k++) begin
        // EXPONENT read in the solve, once a full solve has been timed
        fork
          run_iteration(k, 0, 1'b1);
          if (solve_offset > 0) begin
            wait_iteration_cycle(solve_offset);
            reg_expect(ADDR_EXPONENT, {27'h0, expected(k, 3)[4:0]}, 32'hFFFF_FFFF,
                       {names[i], " EXPONENT in the solve"});
          end
        join
        if (solve_offset == 0 && !expected(k, 4)[0])
          solve_offset = int'(upd_rise_cycle - iteration_start) - 250;
        if (expected(k, 4)[0]) begin
          reg_write(ADDR_STATUS, STATUS_SINGULAR);
          reg_expect(ADDR_STATUS, 32'h0, STATUS_SINGULAR, "singular after its clear");
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: register access
  // ==========================================================================
  localparam int UNMAPPED_COUNT = 12;
  localparam logic [11:0] UNMAPPED [UNMAPPED_COUNT] = '{
    12'h01C, 12'h030, 12'h0FC, 12'h1E0, 12'h1FC, 12'h300, 12'h410, 12'h810,
    12'hA0C, 12'hC04, 12'hE00, 12'hFFC
  };

  // Writes during an iteration: CTRL taken, configuration refused
  task automatic probe_phase(input string phase, input logic enable);
    logic [31:0] data;
    reg_write(ADDR_CTRL, {31'h0, enable});
    reg_write(ADDR_SCALE_FLOOR, 32'h7777, RESP_ERROR);
    reg_write(ADDR_PIVOT_FLOOR, 32'h2468_ACE0, RESP_ERROR);
    reg_write(ADDR_WEIGHT + 12'd36, 32'h1357, RESP_ERROR);
    reg_read(ADDR_ACC + 12'd40, data, RESP_ERROR);
    reg_read(ADDR_ACC + 12'd220, data, RESP_ERROR);
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_FULL, STATUS_BUSY | STATUS_FULL,
               {"STATUS in ", phase});
    reg_expect(ADDR_WEIGHT + 12'd36, {16'h0, weight_words[9]}, 32'hFFFF_FFFF, {"weight in ", phase});
    reg_expect(ADDR_CTRL, {31'h0, enable}, 32'hFFFF_FFFF, {"CTRL in ", phase});
  endtask

  task automatic check_configuration_kept(input string what);
    batch_label = what;
    batch_add(ADDR_SCALE_FLOOR, {16'h0, config_words[0][15:0]});
    batch_add(ADDR_LAMBDA, config_words[1]);
    batch_add(ADDR_PIVOT_FLOOR, config_words[2]);
    for (int n = 0; n < 64; n++)
      batch_add(ADDR_WEIGHT + 12'(4 * n), {16'h0, weight_words[n]});
    batch_check(what);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] pattern;
    int          solve_offset;
    ahb_other_percent = 25;
    ahb_idle_percent  = 25;
    power_up();

    // Reset values while the histogram clears
    wait_ahb(6);
    check_reset_values("reset value");
    reg_write(ADDR_LAMBDA, 32'h1234_5678);
    reg_expect(ADDR_LAMBDA, 32'h1234_5678, 32'hFFFF_FFFF, "LAMBDA after reset");
    wait_tpl_ready();

    // Read and write
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    reg_write(ADDR_CTRL, 32'h8000_0001);
    reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
    reg_write(ADDR_SCALE_FLOOR, 32'h1234, RESP_ERROR);
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    reg_write(ADDR_SCALE_FLOOR, 32'hA5A5_C3C3);
    reg_expect(ADDR_SCALE_FLOOR, 32'h0000_C3C3, 32'hFFFF_FFFF, "SCALE_FLOOR");
    reg_write(ADDR_SCALE_FLOOR, 32'h5A5A_3C3C);
    reg_expect(ADDR_SCALE_FLOOR, 32'h0000_3C3C, 32'hFFFF_FFFF, "SCALE_FLOOR");
    reg_write(ADDR_LAMBDA, 32'hDEAD_BEEF);
    reg_write(ADDR_PIVOT_FLOOR, 32'h2152_4110);
    reg_expect(ADDR_LAMBDA, 32'hDEAD_BEEF, 32'hFFFF_FFFF, "LAMBDA");
    reg_expect(ADDR_PIVOT_FLOOR, 32'h2152_4110, 32'hFFFF_FFFF, "PIVOT_FLOOR");
    for (int n = 0; n < 64; n++) begin
      pattern = 32'hFFFF_0000 | ((32'(n) * 32'h0403) ^ 32'hA5C3);
      reg_write(ADDR_WEIGHT + 12'(4 * n), pattern);
    end
    batch_label = "weight table";
    for (int n = 0; n < 64; n++) begin
      pattern = (32'(n) * 32'h0403) ^ 32'hA5C3;
      batch_add(ADDR_WEIGHT + 12'(4 * n), {16'h0, pattern[15:0]});
    end
    batch_check("weight table");

    // Read-only registers ignore writes; STATUS write with nothing to clear
    reg_write(ADDR_ID, 32'h0, RESP_EITHER);
    reg_write(ADDR_ITERATIONS, 32'hFFFF, RESP_EITHER);
    reg_write(ADDR_MEDIAN, 32'h1FF, RESP_EITHER);
    reg_write(ADDR_SCALE, 32'hFFFF, RESP_EITHER);
    reg_write(ADDR_RECIPROCAL, 32'hFF_FFFF, RESP_EITHER);
    reg_write(ADDR_EXPONENT, 32'h1F, RESP_EITHER);
    reg_write(ADDR_ACC, 32'hFFFF_FFFF, RESP_EITHER);
    reg_write(ADDR_ACC + 12'd220, 32'hFFFF_FFFF, RESP_EITHER);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    batch_label = "read-only register after a write";
    batch_add(ADDR_ID, ID_VALUE);
    batch_add(ADDR_STATUS, 32'h0);
    batch_add(ADDR_ITERATIONS, 32'h0);
    batch_add(ADDR_MEDIAN, 32'h0);
    batch_add(ADDR_SCALE, 32'h0);
    batch_add(ADDR_RECIPROCAL, 32'h0);
    batch_add(ADDR_EXPONENT, 32'h0);
    batch_add(ADDR_ACC, 32'h0);
    batch_add(ADDR_ACC + 12'd220, 32'h0);
    batch_check("read-only register after a write");

    // Unmapped addresses, unaligned addresses and sizes other than a word
    foreach (UNMAPPED[i]) begin
      reg_write(UNMAPPED[i], 32'h0BAD_0BAD, RESP_ERROR);
      reg_read(UNMAPPED[i], data, RESP_ERROR);
    end
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(ADDR_LAMBDA + 12'(offset), 32'h0BAD_0BAD, RESP_ERROR);
      reg_read(ADDR_LAMBDA + 12'(offset), data, RESP_ERROR);
      reg_read(ADDR_ID + 12'(offset), data, RESP_ERROR);
    end
    for (int size = 0; size < 8; size++) begin
      if (3'(size) == SIZE_WORD)
        continue;
      reg_write(ADDR_LAMBDA, 32'h0BAD_0BAD, RESP_ERROR, 3'(size));
      reg_write(ADDR_WEIGHT + 12'd4, 32'h0BAD, RESP_ERROR, 3'(size));
      reg_read(ADDR_LAMBDA, data, RESP_ERROR, 3'(size));
      reg_read(ADDR_ID, data, RESP_ERROR, 3'(size));
    end
    reg_expect(ADDR_LAMBDA, 32'hDEAD_BEEF, 32'hFFFF_FFFF, "LAMBDA after refused writes");
    reg_expect(ADDR_WEIGHT + 12'd4, {16'h0, 16'(32'h0403 ^ 32'hA5C3)}, 32'hFFFF_FFFF,
               "weight after refused writes");

    // Configuration during a template load, enable clear
    load_case("workload");
    program_case();
    check_updates = 1'b1;
    fork
      load_template(20);
      begin
        while (!(loading && beats_taken > 100))
          @(posedge core_clk);
        reg_expect(ADDR_STATUS, STATUS_LOADING, 32'hFFFF_FFFF, "STATUS during a load");
        reg_write(ADDR_LAMBDA, 32'h0F0F_0F0F);
        reg_expect(ADDR_LAMBDA, 32'h0F0F_0F0F, 32'hFFFF_FFFF, "LAMBDA during a load");
        reg_write(ADDR_LAMBDA, config_words[1]);
      end
    join
    reg_expect(ADDR_STATUS, STATUS_FULL, 32'hFFFF_FFFF, "STATUS after a load");

    // Enable set in IDLE
    ahb_other_percent = 0;
    ahb_idle_percent  = 0;
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_SCALE_FLOOR, 32'h7777, RESP_ERROR);
    reg_write(ADDR_WEIGHT + 12'd36, 32'h1357, RESP_ERROR);
    reg_write(ADDR_LAMBDA, 32'h2468, RESP_ERROR);
    check_configuration_kept("configuration after refused writes in IDLE");

    // Iteration with enable held: every phase
    upd_ready_percent = 0;
    expect_iteration  = 0;
    fork
      send_samples(0, 0, 1'b0);
      begin
        wait_iteration_cycle(1000);
        probe_phase("pass 1", 1'b1);
        wait_iteration_cycle(2070);
        probe_phase("median", 1'b1);
        wait_iteration_cycle(6000);
        probe_phase("pass 2", 1'b1);
        while (!upd_valid)
          @(posedge core_clk);
        probe_phase("update", 1'b1);
        upd_ready_percent = 100;
      end
    join
    wait_updates(1);
    solve_offset = int'(upd_rise_cycle - iteration_start) - 250;
    check_results(0);
    check_configuration_kept("configuration after an iteration");
    reg_expect(ADDR_ITERATIONS, 32'h1, 32'hFFFF_FFFF, "ITERATIONS");

    // Iteration with enable cleared in pass 1
    upd_ready_percent = 0;
    expect_iteration  = 0;
    fork
      send_samples(0, 0, 1'b0);
      begin
        wait_iteration_cycle(500);
        reg_write(ADDR_CTRL, 32'h0);
        wait_iteration_cycle(1000);
        probe_phase("pass 1, enable clear", 1'b0);
        wait_iteration_cycle(2070);
        probe_phase("median, enable clear", 1'b0);
        wait_iteration_cycle(6000);
        probe_phase("pass 2, enable clear", 1'b0);
        wait_iteration_cycle(solve_offset);
        probe_phase("solve, enable clear", 1'b0);
        while (!upd_valid)
          @(posedge core_clk);
        probe_phase("update, enable clear", 1'b0);
        upd_ready_percent = 100;
      end
    join
    wait_updates(2);
    check_configuration_kept("configuration after an iteration with enable clear");

    // Solve phase with enable set
    reg_write(ADDR_CTRL, 32'h1);
    upd_ready_percent = 100;
    expect_iteration  = 0;
    fork
      send_samples(0, 0, 1'b0);
      begin
        wait_iteration_cycle(solve_offset);
        probe_phase("solve", 1'b1);
      end
    join
    wait_updates(3);
    reg_write(ADDR_CTRL, 32'h0);

    // Enable clear: samples stay out
    smp_valid <= 1'b1;
    smp_data  <= sample_words[0];
    wait_core(300);
    if (iteration_running)
      fail("sample taken with enable clear");
    smp_valid <= 1'b0;
    reg_write(ADDR_SCALE_FLOOR, 32'h0009);
    reg_expect(ADDR_SCALE_FLOOR, 32'h0009, 32'hFFFF_FFFF, "SCALE_FLOOR after the iterations");
    reg_expect(ADDR_ITERATIONS, 32'h3, 32'hFFFF_FFFF, "ITERATIONS");
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================
  // Bridge transfer cut by a core reset at a given delay after its address
  // phase. The last access before the reset leaves a value that differs
  // from the reset value, so that a replay shows in the read-back.
  task automatic core_reset_bridge_trial(input int operation, input bit even, input real delay);
    logic [31:0] prior;
    logic [31:0] data;
    int          tag;
    prior = random_word() | 32'h1;
    reg_write(ADDR_LAMBDA, prior);
    if (even)
      reg_expect(ADDR_LAMBDA, prior, 32'hFFFF_FFFF, "LAMBDA before a core reset");
    // A read cut by the reset returns the value before it or ERROR
    tag = -1;
    if (operation == 1)
      ahb_post(1'b1, ADDR_CTRL, 32'h1, SIZE_WORD, RESP_EITHER, 1'b0, '0, '0,
               "transfer cut by core reset", tag);
    else if (operation == 2)
      ahb_post(1'b0, ADDR_LAMBDA, '0, SIZE_WORD, RESP_EITHER, 1'b1, prior, 32'hFFFF_FFFF,
               "transfer cut by core reset", tag);
    if (tag >= 0)
      wait (ahb_last_started_tag >= tag);
    #(delay);
    fork
      core_reset_pulse(5.0 * core_period);
      begin
        #1.0;
        post_read(ADDR_CTRL, RESP_EITHER, "read during core reset");
      end
    join
    write_after_core_reset(ADDR_PIVOT_FLOOR, random_word());
    wait_core(30);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after core reset");
    reg_expect(ADDR_LAMBDA, 32'h0, 32'hFFFF_FFFF, "LAMBDA after core reset");
  endtask

  // After a core reset: template, samples and a bus write from the first
  // cycle, then register reset values, configuration and a full iteration.
  task automatic recover_from_core_reset(input string what);
    int target;
    target = updates_taken + 1;
    expect_iteration = 0;
    fork
      load_template(0);
      send_samples(0, 0, 1'b0);
      begin
        write_after_core_reset(ADDR_LAMBDA, 32'h0000_0100);
        reg_expect(ADDR_STATUS, 32'h0, STATUS_BUSY | STATUS_FULL | STATUS_SINGULAR,
                   {"STATUS after core reset in ", what});
        reg_write(ADDR_LAMBDA, 32'h0);
        check_reset_values({"reset value after core reset in ", what}, 1'b0);
        while (loading || beats_taken != PIXELS)
          @(posedge core_clk);
        program_case();
        reg_write(ADDR_CTRL, 32'h1);
      end
    join
    wait_updates(target);
    check_results(0);
  endtask

  task automatic core_reset_in_phase(input string phase, input int offset);
    $display("core reset in %s", phase);
    upd_ready_percent = (phase == "update") ? 0 : 100;
    fork
      send_samples(0, 0, 1'b0);
      begin
        if (phase == "update") begin
          while (!upd_valid)
            @(posedge core_clk);
          wait_core(random_range(1, 20));
        end else begin
          wait_iteration_cycle(offset);
        end
        #(random_range(0, 8000) / 1000.0);
        fork
          core_reset_pulse(5.0 * core_period);
          begin
            #1.0;
            post_read(ADDR_STATUS, RESP_EITHER, "read during core reset");
          end
        join
        upd_ready_percent = 100;
        recover_from_core_reset(phase);
      end
    join
  endtask

  task automatic test_core_reset();
    int iteration_length;
    ahb_other_percent = 20;
    ahb_idle_percent  = 10;
    power_up();
    load_case("workload");

    // Idle bridge after an odd and an even number of accesses
    for (int trial = 0; trial < 4; trial++)
      core_reset_bridge_trial(0, trial[0], random_range(0, 40) * 1.0);

    // Each cycle of a bridge write and read
    for (int step = 0; step < 48; step++) begin
      core_reset_bridge_trial(1, step[0], step * core_period / 2.0 + random_range(0, 99) / 100.0);
      core_reset_bridge_trial(2, step[1], step * core_period / 2.0 + random_range(0, 99) / 100.0);
    end

    // Reference iteration
    wait_tpl_ready();
    check_updates     = 1'b1;
    upd_ready_percent = 100;
    program_case();
    load_template(0);
    reg_write(ADDR_CTRL, 32'h1);
    run_iteration(0, 0, 1'b1);
    iteration_length = int'(upd_rise_cycle - iteration_start);

    // Template load
    $display("core reset in template load");
    fork
      load_template(0);
      begin
        while (!(loading && beats_taken >= random_range(100, 2000)))
          @(posedge core_clk);
        #(random_range(0, 8000) / 1000.0);
        core_reset_pulse(5.0 * core_period);
      end
    join
    recover_from_core_reset("template load");

    // Iteration phases
    core_reset_in_phase("pass 1", random_range(1, 2040));
    core_reset_in_phase("median", random_range(2060, 2300));
    core_reset_in_phase("pass 2", random_range(2400, iteration_length - 800));
    core_reset_in_phase("solve", iteration_length - random_range(30, 250));
    core_reset_in_phase("update", 0);
  endtask

  // ==========================================================================
  // Test: AHB reset alone
  // ==========================================================================
  // The write queued before the release has its address phase in the first
  // cycle after it and must be taken.
  task automatic ahb_reset_bridge_trial(input int operation, input bit even, input real delay);
    logic [31:0] prior;
    logic [31:0] fresh;
    int          tag;
    int          first_tag;
    prior = random_word();
    fresh = random_word();
    reg_write(ADDR_LAMBDA, prior);
    if (even)
      reg_expect(ADDR_LAMBDA, prior, 32'hFFFF_FFFF, "LAMBDA before an AHB reset");
    tag = -1;
    if (operation == 1)
      ahb_post(1'b1, ADDR_LAMBDA, random_word(), SIZE_WORD, RESP_ANY, 1'b0, '0, '0, "", tag);
    else if (operation == 2)
      ahb_post(1'b0, ADDR_LAMBDA, '0, SIZE_WORD, RESP_ANY, 1'b0, '0, '0, "", tag);
    if (tag >= 0)
      wait (ahb_last_started_tag >= tag);
    #(delay);
    ahb_queue.delete();
    fork
      ahb_reset_pulse(2.0 * AHB_PERIOD);
      begin
        #1.0;
        ahb_post(1'b1, ADDR_LAMBDA, fresh, SIZE_WORD, RESP_OKAY, 1'b0, '0, '0,
                 "first write after AHB reset", first_tag);
      end
    join
    if (tag >= 0 && ahb_status[tag] == RESP_PENDING)
      fail("transfer cut by AHB reset still pending after the reset");
    if (tag >= 0 && operation == 2 && ahb_status[tag] == RESP_OKAY && ahb_rdata[tag] != prior)
      fail($sformatf("read before AHB reset: 0x%08h, expected 0x%08h", ahb_rdata[tag], prior));
    ahb_wait(first_tag);
    reg_expect(ADDR_LAMBDA, fresh, 32'hFFFF_FFFF, "LAMBDA after AHB reset");
    wait_ahb(30);
    reg_expect(ADDR_LAMBDA, fresh, 32'hFFFF_FFFF, "LAMBDA after AHB reset");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after AHB reset");
  endtask

  // AHB reset with a STATUS read in flight, while the core runs on
  task automatic ahb_reset_in_traffic(input string what);
    int          tag;
    int          first_tag;
    $display("AHB reset in %s", what);
    ahb_post(1'b0, ADDR_STATUS, '0, SIZE_WORD, RESP_ANY, 1'b0, '0, '0, "", tag);
    wait (ahb_last_started_tag >= tag);
    #(random_range(0, 12000) / 1000.0 * random_range(1, 8));
    ahb_queue.delete();
    fork
      ahb_reset_pulse(2.0 * AHB_PERIOD);
      begin
        #1.0;
        ahb_post(1'b0, ADDR_ID, '0, SIZE_WORD, RESP_OKAY, 1'b1, ID_VALUE, 32'hFFFF_FFFF,
                 "first read after AHB reset", first_tag);
      end
    join
    ahb_wait(first_tag);
    reg_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after AHB reset");
    reg_expect(ADDR_LAMBDA, config_words[1], 32'hFFFF_FFFF, "LAMBDA after AHB reset");
  endtask

  task automatic test_ahb_reset();
    int iteration_length;
    ahb_other_percent = 20;
    ahb_idle_percent  = 10;
    power_up();
    load_case("workload");
    wait_tpl_ready();

    // Idle bridge after an odd and an even number of accesses
    for (int trial = 0; trial < 4; trial++)
      ahb_reset_bridge_trial(0, trial[0], random_range(0, 40) * 1.0);

    // Each cycle of a bridge write and read
    for (int step = 0; step < 32; step++) begin
      ahb_reset_bridge_trial(1, step[0], step * AHB_PERIOD / 2.0 + random_range(0, 99) / 100.0);
      ahb_reset_bridge_trial(2, step[1], step * AHB_PERIOD / 2.0 + random_range(0, 99) / 100.0);
    end

    // Reference iteration with resets in the load
    check_updates     = 1'b1;
    upd_ready_percent = 100;
    program_case();
    reg_write(ADDR_CTRL, 32'h1);
    fork
      load_template(10);
      begin
        while (!(loading && beats_taken >= random_range(100, 2000)))
          @(posedge core_clk);
        ahb_reset_in_traffic("template load");
      end
    join
    run_iteration(0, 0, 1'b1);
    iteration_length = int'(upd_rise_cycle - iteration_start);

    // Iteration phases, each with its own AHB reset
    upd_ready_percent = 0;
    expect_iteration  = 0;
    fork
      send_samples(0, 0, 1'b0);
      begin
        wait_iteration_cycle(random_range(1, 1900));
        ahb_reset_in_traffic("pass 1");
        wait_iteration_cycle(random_range(2060, 2200));
        ahb_reset_in_traffic("median");
        wait_iteration_cycle(random_range(2400, iteration_length - 800));
        ahb_reset_in_traffic("pass 2");
        wait_iteration_cycle(iteration_length - random_range(100, 250));
        ahb_reset_in_traffic("solve");
        while (!upd_valid)
          @(posedge core_clk);
        ahb_reset_in_traffic("update");
        upd_ready_percent = 100;
      end
    join
    wait_updates(2);
    check_results(0);
    reg_expect(ADDR_ITERATIONS, 32'h2, 32'hFFFF_FFFF, "ITERATIONS after AHB resets");
  endtask

  // ==========================================================================
  // Test: both resets
  // ==========================================================================
  // Both resets at their minimum length, in a random order and overlap, from
  // a random point of the traffic.
  task automatic both_resets_trial(input int trial);
    int      tag;
    int      start_point;
    real     core_delay;
    real     ahb_delay;
    start_point = random_range(0, 5);
    core_delay  = random_range(0, 60);
    ahb_delay   = random_range(0, 60);
    $display("both resets: start point %0d, core after %0.0f ns, AHB after %0.0f ns",
             start_point, core_delay, ahb_delay);
    check_updates     = 1'b1;
    upd_ready_percent = (start_point == 5) ? 0 : 100;
    expect_iteration  = 0;
    fork
      begin
        if (start_point >= 2)
          send_samples(0, 10, 1'b0);
        else if (start_point == 1)
          load_template(10);
      end
      begin
        case (start_point)
          0: wait_core(random_range(0, 20));
          1: while (!(loading && beats_taken >= random_range(10, 2000))) @(posedge core_clk);
          2: wait_iteration_cycle(random_range(1, 2000));
          3: wait_iteration_cycle(random_range(2100, 9000));
          4: wait_iteration_cycle(random_range(2060, 2300));
          default: while (!upd_valid) @(posedge core_clk);
        endcase
        if (random_chance(50))
          ahb_post(1'b1, ADDR_LAMBDA, random_word(), SIZE_WORD, RESP_ANY, 1'b0, '0, '0, "", tag);
        ahb_post(1'b0, ADDR_STATUS, '0, SIZE_WORD, RESP_ANY, 1'b0, '0, '0, "", tag);
        #(random_range(0, 20000) / 1000.0);
        fork
          begin
            #(core_delay);
            core_reset_pulse(5.0 * core_period);
          end
          begin
            #(ahb_delay);
            ahb_queue.delete();
            ahb_reset_pulse(2.0 * AHB_PERIOD);
          end
        join
      end
    join
    upd_ready_percent = 100;
    write_after_core_reset(ADDR_LAMBDA, random_word());
    wait_tpl_ready();
    if (smp_ready || upd_valid)
      fail("smp_ready or upd_valid high after both resets");
    reg_write(ADDR_LAMBDA, 32'h0);
    check_reset_values($sformatf("reset value after both resets, trial %0d", trial));
  endtask

  task automatic test_both_resets();
    ahb_other_percent = 20;
    ahb_idle_percent  = 10;
    power_up();
    load_case("workload");
    wait_tpl_ready();
    for (int trial = 0; trial < 6; trial++) begin
      if (!tpl_ready)
        wait_tpl_ready();
      program_case();
      load_template(0);
      reg_write(ADDR_CTRL, 32'h1);
      both_resets_trial(trial);
    end

    // Full iteration after the last pair
    program_case();
    load_template(0);
    reg_write(ADDR_CTRL, 32'h1);
    run_iteration(0, 0, 1'b1);
  endtask

  // ==========================================================================
  // Watchdog and test selection
  // ==========================================================================
  initial begin
    real limit_us;
    wait (setup_done);
    case (test_name)
      "workload":     limit_us = 1500.0;
      "extremes":     limit_us = 3000.0;
      default:        limit_us = 4000.0;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_bench();
  end

  initial begin
    wait (setup_done);
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "extremes":     test_extremes();
      "ahb":          test_ahb();
      "core_reset":   test_core_reset();
      "ahb_reset":    test_ahb_reset();
      "both_resets":  test_both_resets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(10);
    finish_bench();
  end

endmodule
