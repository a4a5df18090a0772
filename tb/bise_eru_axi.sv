// AXI4-Lite master for the control port
module bise_eru_axi (
  input  logic        mc_clk,
  input  logic        cfg_clk,
  input  logic        rst_cfg_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [7:0]  axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [7:0]  axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);
  import bise_eru_tb_pkg::*;

  bit busy = 0;
  bit aborted = 0;
  int response_delay = 0;
  int accesses = 0;
  int limit = 400;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
  end

  // The mc_clk falling edge just after a cfg_clk rising edge
  task automatic drive_point();
    do @(negedge mc_clk); while (!cfg_clk);
  endtask

  task automatic idle_port();
    axi_awvalid <= 0;
    axi_wvalid <= 0;
    axi_arvalid <= 0;
    axi_bready <= 0;
    axi_rready <= 0;
  endtask

  initial begin
    bit aw_on;
    bit w_on;
    bit b_on;
    bit ar_on;
    bit r_on;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit ar_fire;
    bit r_fire;
    int cycles;
    int b_wait;
    int r_wait;
    forever begin
      wait (control_port::request);
      busy = 1;
      aborted = 0;
      control_port::read_data = '0;
      accesses++;
      drive_point();
      aw_on = control_port::write_on;
      w_on = control_port::write_on;
      b_on = control_port::write_on;
      ar_on = control_port::read_on;
      r_on = control_port::read_on;
      b_wait = response_delay;
      r_wait = response_delay;
      axi_awvalid <= aw_on;
      axi_awaddr <= control_port::write_address;
      axi_wvalid <= w_on;
      axi_wdata <= control_port::write_data;
      axi_wstrb <= control_port::write_strobe;
      axi_arvalid <= ar_on;
      axi_araddr <= control_port::read_address;
      axi_bready <= 0;
      axi_rready <= 0;
      cycles = 0;
      while (aw_on || w_on || b_on || ar_on || r_on) begin
        // Handshakes at the coming cfg_clk edge
        aw_fire = aw_on && axi_awready;
        w_fire = w_on && axi_wready;
        ar_fire = ar_on && axi_arready;
        b_fire = b_on && !aw_on && !w_on && axi_bready && axi_bvalid;
        r_fire = r_on && !ar_on && axi_rready && axi_rvalid;
        if (b_fire && axi_bresp != 0) fail($sformatf("AXI bresp %0d", axi_bresp));
        if (r_fire) begin
          control_port::read_data = axi_rdata;
          if (axi_rresp != 0) fail($sformatf("AXI rresp %0d", axi_rresp));
        end
        drive_point();
        if (!rst_cfg_n) begin
          idle_port();
          aborted = 1;
          break;
        end
        if (aw_fire) aw_on = 0;
        if (w_fire) w_on = 0;
        if (ar_fire) ar_on = 0;
        if (b_fire) b_on = 0;
        if (r_fire) r_on = 0;
        axi_awvalid <= aw_on;
        axi_wvalid <= w_on;
        axi_arvalid <= ar_on;
        if (b_on && !aw_on && !w_on) begin
          if (b_wait > 0) b_wait--;
          axi_bready <= b_wait == 0;
        end else begin
          axi_bready <= 0;
        end
        if (r_on && !ar_on) begin
          if (r_wait > 0) r_wait--;
          axi_rready <= r_wait == 0;
        end else begin
          axi_rready <= 0;
        end
        cycles++;
        if (cycles > limit) begin
          fail($sformatf("AXI access to %h/%h hung", control_port::write_address, control_port::read_address));
          idle_port();
          break;
        end
      end
      busy = 0;
      control_port::request = 0;
      control_port::served++;
    end
  end

endmodule
