// Tile netlist with a flop left out of chain 1

module npu_tile (clk,
    link_abort,
    link_last,
    link_ready,
    link_valid,
    result_keep,
    result_last,
    result_ready,
    result_valid,
    rst_n,
    scan_en,
    status_valid,
    link_data,
    result_data,
    scan_in,
    scan_out,
    status_sequence);
 input clk;
 input link_abort;
 input link_last;
 output link_ready;
 input link_valid;
 output result_keep;
 output result_last;
 input result_ready;
 output result_valid;
 input rst_n;
 input scan_en;
 output status_valid;
 input [63:0] link_data;
 output [63:0] result_data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output [7:0] status_sequence;

 wire chain0_in;
 wire chain0_a;
 wire chain0_b;
 wire chain0_c;
 wire chain1_a;
 wire chain1_b;
 wire chain1_c;
 wire chain1_d;

 // Chain 0 through a buffer, three flops and an inverter
 BUFx2_ASAP7_75t_L scan_in_buffer (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_L \first_q$_DFF_P_  (.CLK(clk),
    .QN(chain0_a),
    .D(link_valid),
    .SE(scan_en),
    .SI(chain0_in));
 INVx1_ASAP7_75t_L chain_inverter (.A(chain0_a),
    .Y(chain0_b));
 SDFHx1_ASAP7_75t_L \second_q$_DFF_P_  (.CLK(clk),
    .QN(chain0_c),
    .D(chain0_a),
    .SE(scan_en),
    .SI(chain0_b));
 SDFHx1_ASAP7_75t_L \third_q$_DFF_P_  (.CLK(clk),
    .QN(scan_out[0]),
    .D(chain0_c),
    .SE(scan_en),
    .SI(chain0_c));

 // Chain 1, whose second flop lost its scan input
 SDFHx1_ASAP7_75t_L \fourth_q$_DFF_P_  (.CLK(clk),
    .QN(chain1_a),
    .D(link_last),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \fifth_q$_DFF_P_  (.CLK(clk),
    .QN(chain1_b),
    .D(chain1_a),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \sixth_q$_DFF_P_  (.CLK(clk),
    .QN(chain1_c),
    .D(chain1_b),
    .SE(scan_en),
    .SI(chain1_a));
 SDFHx1_ASAP7_75t_L \seventh_q$_DFF_P_  (.CLK(clk),
    .QN(chain1_d),
    .D(chain1_c),
    .SE(scan_en),
    .SI(chain1_c));
 assign scan_out[1] = chain1_d;
 assign link_ready = chain1_b;
 assign result_valid = 1'b0;
endmodule
