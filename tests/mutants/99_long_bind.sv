// ---------------------------------------------------------------------------
// 99_long_bind.sv   checks of survivor 99 bound into npdfe_long
// ---------------------------------------------------------------------------

bind npdfe_long npdfe_survivor_99_invariants u_survivor (.clk(clk), .rst_n(rst_n));
