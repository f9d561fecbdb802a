5cc7d352040f950b13f5af6db75663efb8d252efc308a7ef5cd4fd1752af1a98  build/pnr/6_final.def
7bba2a86778ca20fafb451fd484d5e5d1b2ffd1c8873460401b2b8d3d6a18054  build/eco/6_final.def
