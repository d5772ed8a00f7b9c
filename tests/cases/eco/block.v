module small_block (din, en, dout);
  input [1:0] din;
  input en;
  output dout;
endmodule
