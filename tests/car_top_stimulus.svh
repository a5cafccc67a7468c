// Pins, clocks, AXI master and case-file streams of car_top for the project's own benches

  import car_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  int cycle = 0;

  always begin
    #0.5;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    cycle++;
    #0.5;
    clk = 1'b0;
  end

  // pins
  logic                  pix_in_valid = 1'b0;
  logic                  pix_in_ready;
  logic [BEAT_BITS-1:0]  pix_in_data = '0;
  logic [1:0]            pix_in_stripe = '0;
  logic                  pix_in_sof = 1'b0;
  logic                  pix_in_eol = 1'b0;
  logic                  pix_out_valid;
  logic                  pix_out_ready = 1'b1;
  logic [BEAT_BITS-1:0]  pix_out_data;
  logic [1:0]            pix_out_stripe;
  logic                  pix_out_sof;
  logic                  pix_out_eol;
  logic                  side_valid = 1'b0;
  logic                  side_ready;
  logic [63:0]           side_data = '0;
  logic [11:0]           axi_awaddr = '0;
  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [31:0]           axi_wdata = '0;
  logic [3:0]            axi_wstrb = 4'hF;
  logic                  axi_wvalid = 1'b0;
  logic                  axi_wready;
  logic [1:0]            axi_bresp;
  logic                  axi_bvalid;
  logic                  axi_bready = 1'b1;
  logic [11:0]           axi_araddr = '0;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rvalid;
  logic                  axi_rready = 1'b1;
  logic [TOP_CHAINS-1:0] scan_out;

  car_top dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_stripe  (pix_in_stripe),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_out_valid  (pix_out_valid),
    .pix_out_ready  (pix_out_ready),
    .pix_out_data   (pix_out_data),
    .pix_out_stripe (pix_out_stripe),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .side_valid     (side_valid),
    .side_ready     (side_ready),
    .side_data      (side_data),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR: cycle %0d: %s", cycle, message);
  endfunction

  // Bench code moves on the falling edge of clk. axi_clk rises at the next
  // rising edge of clk when it is low now.
  task automatic clk_tick();
    @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic axi_tick();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  // AXI master, one access at a time
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    int waited;
    axi_tick();
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    while ((axi_awvalid || axi_wvalid) && waited < 200) begin
      if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
        axi_tick();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end else if (axi_awready === 1'b1) begin
        axi_tick();
        axi_awvalid = 1'b0;
      end else if (axi_wready === 1'b1) begin
        axi_tick();
        axi_wvalid = 1'b0;
      end else begin
        axi_tick();
      end
      waited++;
    end
    while (axi_bvalid !== 1'b1 && waited < 200) begin
      axi_tick();
      waited++;
    end
    resp = axi_bresp;
    if (waited >= 200) begin
      fail($sformatf("AXI write of %h to %h not answered", data, address));
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
    end
    axi_tick();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    axi_tick();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (axi_arready !== 1'b1 && waited < 200) begin
      axi_tick();
      waited++;
    end
    axi_tick();
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < 200) begin
      axi_tick();
      waited++;
    end
    data = axi_rdata;
    resp = axi_rresp;
    if (waited >= 200)
      fail($sformatf("AXI read of %h not answered", address));
    axi_tick();
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp !== 2'b00)
      fail($sformatf("write of %h to %h answered %b", data, address, resp));
  endtask

  // Case files of one phase, as the model writes them
  localparam int SETUP_MAX = 256;
  localparam int PIX_MAX = 32768;
  localparam int SIDE_MAX = 4096;

  logic [43:0] setup_mem [SETUP_MAX];
  logic [43:0] pix_mem [PIX_MAX];
  logic [63:0] side_mem [SIDE_MAX];
  logic [31:0] sizes [9];
  int setup_count = 0;
  int pix_count = 0;
  int side_count = 0;

  task automatic load_case(input string folder);
    for (int i = 0; i < 9; i++)
      sizes[i] = '1;
    $readmemh({folder, "/sizes.hex"}, sizes);
    if (sizes[8] === '1 || sizes[0] > SETUP_MAX || sizes[1] > PIX_MAX || sizes[2] > SIDE_MAX) begin
      fail($sformatf("case %s is missing or too large", folder));
      return;
    end
    setup_count = sizes[0];
    pix_count = sizes[1];
    side_count = sizes[2];
    $readmemh({folder, "/setup.hex"}, setup_mem);
    $readmemh({folder, "/pix.hex"}, pix_mem);
    $readmemh({folder, "/side.hex"}, side_mem);
  endtask

  task automatic run_setup();
    for (int i = 0; i < setup_count; i++)
      write_reg(setup_mem[i][43:32], setup_mem[i][31:0]);
  endtask

  // Beat and record streams with random gaps. A transfer is seen on the
  // falling edge before the rising edge that takes it.
  bit pix_run = 1'b0;
  bit side_run = 1'b0;
  bit pix_fire = 1'b0;
  bit side_fire = 1'b0;
  int pix_sent = 0;
  int side_sent = 0;
  int gap_percent = 0;

  always @(negedge clk) begin
    if (pix_fire) begin
      pix_sent++;
      pix_in_valid = 1'b0;
    end
    if (!pix_in_valid && pix_run && pix_sent < pix_count && $urandom_range(99) >= gap_percent) begin
      {pix_in_sof, pix_in_eol, pix_in_stripe, pix_in_data} = pix_mem[pix_sent];
      pix_in_valid = 1'b1;
    end
    pix_fire = pix_in_valid && pix_in_ready === 1'b1;
  end

  always @(negedge clk) begin
    if (side_fire) begin
      side_sent++;
      side_valid = 1'b0;
    end
    if (!side_valid && side_run && side_sent < side_count && $urandom_range(99) >= gap_percent) begin
      side_data = side_mem[side_sent];
      side_valid = 1'b1;
    end
    side_fire = side_valid && side_ready === 1'b1;
  end
