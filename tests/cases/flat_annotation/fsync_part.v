module fsync_part (smp_valid, hyp_valid);
 input smp_valid;
 output hyp_valid;

 sg13g2_buf_1 u_in (.A(smp_valid),
    .X(hyp_valid));
endmodule
