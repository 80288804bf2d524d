module ordesa_mce (clk,
    pose_in_data,
    pose_in_ready,
    pose_in_valid,
    pose_out_data,
    pose_out_valid,
    ring_clk,
    ring_in_valid,
    ring_out_valid,
    scan_en,
    scan_in,
    scan_out,
    test_mode);
 input clk;
 input [1:0] pose_in_data;
 output pose_in_ready;
 input pose_in_valid;
 output [1:0] pose_out_data;
 output pose_out_valid;
 input ring_clk;
 input ring_in_valid;
 output ring_out_valid;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input test_mode;

 wire scan_in0_buffered;
 wire ring_out_q;
 wire ring_reset;
 wire accept_q;
 wire accept_delayed;
 wire data_q;

 sg13g2_buf_1 scan_in0_buffer (.A(\scan_in[0] ),
    .X(scan_in0_buffered));
 sg13g2_sdfrbpq_1 \u_ring.ring_out_valid$_DFF_PN0_  (.CLK(ring_clk),
    .D(ring_in_valid),
    .RESET_B(ring_reset),
    .SCD(scan_in0_buffered),
    .SCE(scan_en),
    .Q(ring_out_q));
 sg13g2_buf_1 ring_out_buffer (.A(ring_out_q),
    .X(ring_out_valid));
 sg13g2_buf_1 scan_out0_buffer (.A(ring_out_q),
    .X(\scan_out[0] ));
 sg13g2_tiehi reset_tie (.L_HI(ring_reset));
 sg13g2_sdfrbpq_1 \u_sched.accept$_DFF_PN0_  (.CLK(clk),
    .D(pose_in_valid),
    .RESET_B(ring_reset),
    .SCD(\scan_in[1] ),
    .SCE(scan_en),
    .Q(accept_q));
 sg13g2_dlygate4sd3_1 hold_buffer (.A(accept_q),
    .X(accept_delayed));
 sg13g2_sdfrbpq_1 \u_out.pose_out_data[0]$_DFF_P_  (.CLK(clk),
    .D(\pose_in_data[0] ),
    .RESET_B(ring_reset),
    .SCD(accept_delayed),
    .SCE(scan_en),
    .Q(data_q));
 sg13g2_buf_1 ready_buffer (.A(accept_q),
    .X(pose_in_ready));
 sg13g2_buf_1 valid_buffer (.A(accept_q),
    .X(pose_out_valid));
 sg13g2_buf_1 data0_buffer (.A(data_q),
    .X(\pose_out_data[0] ));
 sg13g2_buf_1 data1_buffer (.A(data_q),
    .X(\pose_out_data[1] ));
 sg13g2_buf_1 scan_out1_buffer (.A(data_q),
    .X(\scan_out[1] ));
endmodule
