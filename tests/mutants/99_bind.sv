// ---------------------------------------------------------------------------
// 99_bind.sv   checks of survivor 99 bound into npdfe
// ---------------------------------------------------------------------------

bind npdfe npdfe_survivor_99_invariants u_survivor (.clk(clk), .rst_n(rst_n));
