// ----------------------------------------------------------------------------
// chip.v  three-cell netlist for the delay arrangement checks
// ----------------------------------------------------------------------------
module scs_chip (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire \u_core/n1 ;
 wire \u_core/n2 ;

 sg13g2_buf_1 \u_core/u_buf[0]  (.A(d),
    .X(\u_core/n1 ));
 sg13g2_sdfrbpq_1 \u_core/u_reg$_DFF_P_  (.CLK(clk),
    .D(\u_core/n1 ),
    .RESET_B(1'b1),
    .SCD(\u_core/n1 ),
    .SCE(1'b0),
    .Q(\u_core/n2 ));
 sg13g2_inv_1 \u_core/g_out.u_inv  (.A(\u_core/n2 ),
    .Y(q));
endmodule
