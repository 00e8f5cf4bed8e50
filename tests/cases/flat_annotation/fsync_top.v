module fsync_top (smp0_valid, dsc_valid);
 input smp0_valid;
 output dsc_valid;
 wire to_part;
 wire from_part;

 sg13g2_buf_1 u_port (.A(smp0_valid),
    .X(to_part));
 fsync_part u_part0 (.smp_valid(to_part),
    .hyp_valid(from_part));
 sg13g2_buf_1 u_out (.A(from_part),
    .X(dsc_valid));
endmodule
