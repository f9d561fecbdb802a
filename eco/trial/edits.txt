# ---------------------------------------------------------------------------
# edits.txt   trial change on spare cells: first field-sync flag only
# ---------------------------------------------------------------------------

# Spare cells taken
spare  field_last   flop  clk
spare  field_next   mux2
spare  first_nand   nand2
spare  first        inv

# field_last holds the flag of the last accepted sample. The select is the
# D input of accept_q, which is in_valid and in_ready.
connect  field_next/A0      new:field_last
connect  field_next/A1      port:in_data[11]
connect  field_next/S       pin:u_writer.accept_q*/D
connect  field_next/X       new:field_next
connect  field_last/D       new:field_next
connect  field_last/RESET_B tree:u_writer.smp_field*/RESET_B
connect  field_last/Q       new:field_last
connect  field_last/Q_N     new:field_last_n

# smp_field takes its old input only while the last sample had no flag
connect  first_nand/A       pin:u_writer.smp_field*/D
connect  first_nand/B       new:field_last_n
connect  first_nand/Y       new:field_first_n
connect  first/A            new:field_first_n
connect  first/Y            new:field_first

move     u_writer.smp_field*/D  new:field_first
