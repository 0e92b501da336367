// Chain 2 is cut after its first flip-flop: the second one takes its scan data from a tie cell.
module track_partition (cfg_valid,
    cfg_write,
    host_clk,
    host_rst_n,
    in_valid,
    phy_fwd_clk,
    scan_en,
    seq_band,
    seq_run,
    test_mode,
    wclk,
    wclk_rst_n,
    cfg_address,
    cfg_rdata,
    cfg_track,
    cfg_wdata,
    in_data,
    in_ready,
    in_track,
    phy_slot,
    scan_in,
    scan_out,
    seq_ratio,
    track_low,
    track_primed);
 input cfg_valid;
 input cfg_write;
 input host_clk;
 input host_rst_n;
 input in_valid;
 output phy_fwd_clk;
 input scan_en;
 input seq_band;
 input seq_run;
 input test_mode;
 input wclk;
 input wclk_rst_n;
 input [7:0] cfg_address;
 output [31:0] cfg_rdata;
 input [1:0] cfg_track;
 input [31:0] cfg_wdata;
 input [63:0] in_data;
 output [3:0] in_ready;
 input [1:0] in_track;
 output [55:0] phy_slot;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [19:0] seq_ratio;
 output [3:0] track_low;
 output [3:0] track_primed;

 wire gated_host_clk;
 wire cut;
 wire [2:0] chain0;
 wire [3:0] chain1;
 wire [4:0] chain2;
 wire [5:0] chain3;

 sg13g2_slgcp_1 gate_0 (.CLK(host_clk), .GATE(1'b0), .SCE(scan_en), .GCLK(gated_host_clk));
 sg13g2_tielo tie_0 (.L_LO(cut));
 sg13g2_sdfrbpq_1 flop_0_0 (.CLK(host_clk), .D(1'b0), .RESET_B(host_rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0[0]));
 sg13g2_sdfrbpq_1 flop_0_1 (.CLK(host_clk), .D(1'b0), .RESET_B(host_rst_n), .SCD(chain0[0]), .SCE(scan_en), .Q(chain0[1]));
 sg13g2_sdfrbpq_1 flop_0_2 (.CLK(host_clk), .D(1'b0), .RESET_B(host_rst_n), .SCD(chain0[1]), .SCE(scan_en), .Q(chain0[2]));
 sg13g2_buf_1 out_0 (.A(chain0[2]), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 flop_1_0 (.CLK(host_clk), .D(1'b0), .RESET_B(host_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1[0]));
 sg13g2_sdfrbpq_1 flop_1_1 (.CLK(host_clk), .D(1'b0), .RESET_B(host_rst_n), .SCD(chain1[0]), .SCE(scan_en), .Q(chain1[1]));
 sg13g2_sdfrbpq_1 flop_1_2 (.CLK(gated_host_clk), .D(1'b0), .RESET_B(host_rst_n), .SCD(chain1[1]), .SCE(scan_en), .Q(chain1[2]));
 sg13g2_sdfrbpq_1 flop_1_3 (.CLK(host_clk), .D(1'b0), .RESET_B(host_rst_n), .SCD(chain1[2]), .SCE(scan_en), .Q(chain1[3]));
 sg13g2_buf_1 out_1 (.A(chain1[3]), .X(scan_out[1]));
 sg13g2_sdfrbpq_1 flop_2_0 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2[0]));
 sg13g2_sdfrbpq_1 flop_2_1 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(cut), .SCE(scan_en), .Q(chain2[1]));
 sg13g2_sdfrbpq_1 flop_2_2 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(chain2[1]), .SCE(scan_en), .Q(chain2[2]));
 sg13g2_sdfrbpq_1 flop_2_3 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(chain2[2]), .SCE(scan_en), .Q(chain2[3]));
 sg13g2_sdfrbpq_1 flop_2_4 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(chain2[3]), .SCE(scan_en), .Q(chain2[4]));
 sg13g2_buf_1 out_2 (.A(chain2[4]), .X(scan_out[2]));
 sg13g2_sdfrbpq_1 flop_3_0 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3[0]));
 sg13g2_sdfrbpq_1 flop_3_1 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(chain3[0]), .SCE(scan_en), .Q(chain3[1]));
 sg13g2_sdfrbpq_1 flop_3_2 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(chain3[1]), .SCE(scan_en), .Q(chain3[2]));
 sg13g2_sdfrbpq_1 flop_3_3 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(chain3[2]), .SCE(scan_en), .Q(chain3[3]));
 sg13g2_sdfrbpq_1 flop_3_4 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(chain3[3]), .SCE(scan_en), .Q(chain3[4]));
 sg13g2_sdfrbpq_1 flop_3_5 (.CLK(wclk), .D(1'b0), .RESET_B(wclk_rst_n), .SCD(chain3[4]), .SCE(scan_en), .Q(chain3[5]));
 sg13g2_buf_1 out_3 (.A(chain3[5]), .X(scan_out[3]));
endmodule
