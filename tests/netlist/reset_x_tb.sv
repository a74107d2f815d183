// Unknown outputs after reset, on the final netlist

`timescale 1ns/1ps

module reset_x_tb;

  `include "pfe_ports.svh"

  localparam real CORE_NS = 0.909;
  localparam real REG_NS = 4.0;

  int errors;

  initial begin
    clk_core = 0;
    forever #(CORE_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 0;
    forever #(REG_NS / 2) clk_reg = ~clk_reg;
  end

  // Report each output that is unknown, or a control output that is not low in reset
  task automatic check_outputs(string phase, bit in_reset);
    logic [11:0] controls;
    controls = {flt_ready, rx_tready, db_ready, rpl_req, rpl_tvalid, sch_valid, rsp_valid,
                axi_awvalid, axi_wvalid, axi_bready, reg_ack, rpl_tlast};
    if ($isunknown(controls) || (in_reset && controls[11:1] != '0)) begin
      if (errors < 20) begin
        $display("reset x: %s at %0t: controls %b", phase, $realtime, controls);
      end
      errors++;
    end
    if ($isunknown({rpl_tdata, rpl_tkeep, rpl_tuser, sch_data, rsp_data, axi_awaddr, axi_awlen, axi_awsize,
                    axi_awburst, axi_wdata, axi_wstrb, axi_wlast, reg_rdata})) begin
      if (errors < 20) begin
        $display("reset x: %s at %0t: a data output is unknown", phase, $realtime);
      end
      errors++;
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    errors = 0;
    quiet_inputs();
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;

    // Start from X with both resets released, then assert them together for the longer minimum length
    rst_core_n = 1;
    rst_reg_n = 1;
    #(3 * REG_NS);
    rst_core_n = 0;
    rst_reg_n = 0;
    $display("reset x: resets asserted at %0t", $realtime);
    #1;
    repeat (2) begin
      @(negedge clk_reg);
      check_outputs("in reset", 1);
    end
    repeat (3) @(posedge clk_reg);
    rst_core_n = 1;
    rst_reg_n = 1;
    $display("reset x: resets released at %0t", $realtime);

    // Every output is known from the release on
    repeat (40) begin
      @(negedge clk_core);
      check_outputs("after reset", 0);
    end
    repeat (8) begin
      @(negedge clk_reg);
      check_outputs("after reset", 0);
    end
    $display("reset x: %0d findings", errors);
    if (errors != 0) begin
      $fatal(1, "RESET X FAIL: %0d findings", errors);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
