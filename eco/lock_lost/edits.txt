# ---------------------------------------------------------------------------
# edits.txt   STATUS.LOCK_LOST on spare cells
# ---------------------------------------------------------------------------

# Spare cells taken
spare  seen       flop  hclk
spare  before     flop  hclk
spare  lost       flop  hclk
spare  fell_n     nand2
spare  write_n    nand2
spare  index_n    nand2
spare  index      nor2
spare  other      inv
spare  clear      nor2
spare  next       oai21
spare  address_n  nand2
spare  address    nor2
spare  select_n   nand2
spare  read       mux2

# Two stages behind the crossing's copy of LOCK, on the hresetn tree
connect  seen/D          pin:u_cdc.h_st_lock*/Q
connect  seen/RESET_B    tree:u_ahb.write_pending*/RESET_B
connect  seen/Q          new:seen
connect  seen/Q_N        new:seen_n
connect  before/D        new:seen
connect  before/RESET_B  tree:u_ahb.write_pending*/RESET_B
connect  before/Q        new:before

# LOCK fell: before and not seen
connect  fell_n/A        new:before
connect  fell_n/B        new:seen_n
connect  fell_n/Y        new:fell_n

# Clear: a write to STATUS (write_index 5) with hwdata[4] high
connect  write_n/A       pin:u_ahb.write_pending*/Q
connect  write_n/B       port:hwdata[4]
connect  write_n/Y       new:write_n
connect  index_n/A       pin:u_ahb.write_index[2]*/Q
connect  index_n/B       pin:u_ahb.write_index[0]*/Q
connect  index_n/Y       new:index_n
connect  index/A         new:index_n
connect  index/B         pin:u_ahb.write_index[1]*/Q
connect  index/Y         new:index
connect  other/A         new:index
connect  other/Y         new:other
connect  clear/A         new:write_n
connect  clear/B         new:other
connect  clear/Y         new:clear

# Next flag: set, or kept unless cleared
connect  next/A1         new:lost_n
connect  next/A2         new:clear
connect  next/B1         new:fell_n
connect  next/Y          new:next
connect  lost/D          new:next
connect  lost/RESET_B    tree:u_ahb.write_pending*/RESET_B
connect  lost/Q_N        new:lost_n

# Read: a register read (u_ahb._118_: no tap access or wait, not refused,
# hwrite low) of haddr[4:2] = 5 takes the next flag as bit 4 of the read
# value, in place of the old term on pin B1 of u_ahb._467_ (a22oi), which
# takes that bit into the hrdata[4] register
connect  address_n/A     port:haddr[4]
connect  address_n/B     port:haddr[2]
connect  address_n/Y     new:address_n
connect  address/A       new:address_n
connect  address/B       port:haddr[3]
connect  address/Y       new:address
connect  select_n/A      new:address
connect  select_n/B      pin:u_ahb._406_/Y
connect  select_n/Y      new:select_n
connect  read/A0         new:next
connect  read/A1         pin:u_ahb._467_/B1
connect  read/S          new:select_n
connect  read/X          new:read

move     u_ahb._467_/B1  new:read
