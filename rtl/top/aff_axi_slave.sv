// AXI4-Lite slave on axi_aclk. It holds one transfer at a time, hands it to
// the clk domain as a level request and waits for the level acknowledgement.
// A transfer that is outstanding or already held when the clk domain drops
// clk_ready ends with SLVERR, because the reset of that domain undoes whatever
// the request did. The two response valids are also held low straight from
// the axi_aresetn pin while it is low, because the synchronized reset reaches
// their flops only at the fourth edge of the assertion; the constraints bound
// the path from the pin to the two outputs.
module aff_axi_slave (
  input  logic        axi_aclk,
  input  logic        reset,
  input  logic        ready_reset,
  input  logic        reset_n_pin,

  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:2] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // clk side
  input  logic        clk_ready,
  input  logic        clk_idle,
  input  logic        ack,
  input  logic [31:0] ack_data,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_address,
  output logic [31:0] req_write_data,
  output logic [3:0]  req_strobe
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:2] read_address;
  logic        bvalid_held;
  logic        rvalid_held;

  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic        req_valid_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        busy_next;
  logic        finish;
  logic        error;
  logic        write_waiting;
  logic        read_waiting;
  logic        start_write;
  logic        start_read;
  logic        abort_write;
  logic        abort_read;
  logic        respond_write;
  logic        respond_read;

  // Request ends with the acknowledgement, or with SLVERR when the clk domain goes away
  assign error = req_valid & ~clk_ready;
  assign finish = req_valid & (ack | ~clk_ready);

  // Held transfers start when the clk side is free. One that was taken in
  // the last edges before clk_ready fell never starts and gets SLVERR instead,
  // so that no transfer accepted before a reset of clk is served after it.
  assign write_waiting = ~req_valid & write_address_held & write_data_held & ~bvalid_held;
  assign read_waiting = ~req_valid & read_address_held & ~write_address_held & ~write_data_held & ~rvalid_held;
  assign start_write = write_waiting & clk_ready & clk_idle;
  assign start_read = read_waiting & clk_ready & clk_idle;
  assign abort_write = write_waiting & ~clk_ready;
  // A held read ends even behind a held write half, one edge after the write's own abort
  assign abort_read = ~req_valid & read_address_held & ~rvalid_held & ~clk_ready & ~abort_write;
  assign respond_write = (finish & req_write) | abort_write;
  assign respond_read = (finish & ~req_write) | abort_read;

  always_comb begin
    write_address_held_next = write_address_held | (s_axi_awvalid & s_axi_awready);
    write_data_held_next = write_data_held | (s_axi_wvalid & s_axi_wready);
    read_address_held_next = read_address_held | (s_axi_arvalid & s_axi_arready);
    req_valid_next = req_valid;
    bvalid_next = bvalid_held & ~s_axi_bready;
    rvalid_next = rvalid_held & ~s_axi_rready;
    if (finish) begin
      req_valid_next = 1'b0;
    end else if (start_write || start_read) begin
      req_valid_next = 1'b1;
    end
    if (respond_write) begin
      write_address_held_next = 1'b0;
      write_data_held_next = 1'b0;
      bvalid_next = 1'b1;
    end
    if (respond_read) begin
      read_address_held_next = 1'b0;
      rvalid_next = 1'b1;
    end
    busy_next = req_valid_next | bvalid_next | rvalid_next | ~clk_ready | ~clk_idle;
  end

  // Held transfer
  always_ff @(posedge axi_aclk) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
      read_address <= '0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      if (s_axi_awvalid && s_axi_awready) begin
        write_address <= s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_address <= s_axi_araddr;
      end
    end
  end

  // Request to the clk domain
  always_ff @(posedge axi_aclk) begin
    if (reset) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_address <= '0;
      req_write_data <= '0;
      req_strobe <= '0;
    end else begin
      req_valid <= req_valid_next;
      if (start_write) begin
        req_write <= 1'b1;
        req_address <= write_address;
        req_write_data <= write_data;
        req_strobe <= write_strobe;
      end else if (start_read) begin
        req_write <= 1'b0;
        req_address <= read_address;
      end
    end
  end

  // Responses. The valids leave through a gate with the pin.
  assign s_axi_bvalid = bvalid_held & reset_n_pin;
  assign s_axi_rvalid = rvalid_held & reset_n_pin;

  always_ff @(posedge axi_aclk) begin
    if (reset) begin
      bvalid_held <= 1'b0;
      s_axi_bresp <= OKAY;
      rvalid_held <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      bvalid_held <= bvalid_next;
      rvalid_held <= rvalid_next;
      if (respond_write) begin
        s_axi_bresp <= (error | abort_write) ? SLVERR : OKAY;
      end
      if (respond_read) begin
        s_axi_rresp <= (error | abort_read) ? SLVERR : OKAY;
        s_axi_rdata <= (error | abort_read) ? 32'd0 : ack_data;
      end
    end
  end

  // Ready flops take a new transfer only when nothing is in progress, or the
  // missing half of a started write, but never a read behind a write
  always_ff @(posedge axi_aclk) begin
    if (ready_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= ~busy_next & ~write_address_held_next & (~read_address_held_next | write_data_held_next);
      s_axi_wready <= ~busy_next & ~write_data_held_next & (~read_address_held_next | write_address_held_next);
      s_axi_arready <= ~busy_next & ~write_address_held_next & ~write_data_held_next & ~read_address_held_next;
    end
  end

endmodule
