module celllist_case (
    input  wire clk,
    input  wire a,
    input  wire b,
    input  wire c,
    input  wire d,
    output wire y
);

    wire sum;
    wire sum_n;

    AO22x1_ASAP7_75t_R u_and_or (.A1(a), .A2(b), .B1(c), .B2(d), .Y(sum));
    AOI211x1_ASAP7_75t_L u_gate (.A1(a), .A2(sum), .B(c), .C(d), .Y(sum_n));
    DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(sum_n), .QN(y));
    TAPCELL_ASAP7_75t_L u_tap ();
    FILLERxp5_ASAP7_75t_R u_fill ();

endmodule
