module init_equal (
  input [8191:0] a,
  input [8191:0] b
);
  always @* if ($initstate) assume (a == b);
endmodule

module always_equal (
  input [1023:0] a,
  input [1023:0] b
);
  always @* assume (a == b);
endmodule
