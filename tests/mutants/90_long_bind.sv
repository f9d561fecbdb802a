// ---------------------------------------------------------------------------
// 90_long_bind.sv   invariants of survivor 90 bound into npdfe_long
// ---------------------------------------------------------------------------

bind npdfe_long npdfe_survivor_90 u_survivor (.clk(clk), .rst_n(rst_n));
