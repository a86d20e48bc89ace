# Layout settings of release 1.3: the grade's, and the spare cell stage

source flow/grade/1ghz.tcl

# Spare cell clusters
set spare_stage flow/spares.tcl
set spare_reach 25.0
set spare_area_share 0.02
set spare_ring_clusters 3

# Centres are chosen so that logic bins of 5.4 um lie within 15 um, which
# keeps each cell within 20.4 um and leaves the rest of the 25 um reach to the
# buffers and moves of repair and legalization after this stage.
set spare_cover_reach 15.0
# Rows with no logic at global placement get buffers later: 19 um from the
# bin's centre keeps them within 24.4 um
set spare_row_reach 19.0

# Clusters stay 2.16 um (four sites' width twice over) off a macro's sides,
# where its pins take their hold buffers, and a tap halo off its ends
set spare_macro_halo_x 2.16
set spare_macro_halo_y 0.54
