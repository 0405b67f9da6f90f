# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set rc_script $platform_dir/setRC.tcl
set design_top rsd_chip
set core_site CoreSite
set core_volts 1.2
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set supply_pad_master(VDD) sg13g2_IOPadVdd
set supply_pad_master(VSS) sg13g2_IOPadVss
set supply_pad_master(VDDIO) sg13g2_IOPadIOVdd
set supply_pad_master(VSSIO) sg13g2_IOPadIOVss
set pad_corner sg13g2_Corner
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set bondpad_master bondpad_70x70

# FLOORPLAN
# Outline at RTL freeze: cells with scan flops and repair buffers, placed in
# run r04 at the first outline, with the SRAMs: 1,199,183 um2, which the
# core of 1,224 x 1,888 um holds at 52%.
set die_width 1934.0
set die_height 2598.0
set seal_ring_offset 70.0
set bondpad_size 70.0
set pad_depth 180.0
set ring_space 35.0
set utilization_target 52.0
set utilization_max 60.0
set signal_layers Metal1-Metal5
set clock_layers Metal3-Metal5

# PADS
# North and south run west to east, west and east run north to south.
set pad_order(west) {
  rx_data[15] rx_data[14] rx_data[13] rx_data[12] rx_data[11] rx_data[10] rx_data[9] rx_data[8]
  rx_sog rx_valid VDDIO rx_clk VSSIO scan_en
  rx_data[7] rx_data[6] rx_data[5] rx_data[4] rx_data[3] rx_data[2] rx_data[1] rx_data[0]
}
set pad_order(east) {
  tx_data[15] tx_data[14] tx_data[13] tx_data[12] tx_data[11] tx_data[10] tx_data[9] tx_data[8]
  tx_sog tx_valid VDDIO tx_clk VSSIO tx_uncorrectable
  tx_data[7] tx_data[6] tx_data[5] tx_data[4] tx_data[3] tx_data[2] tx_data[1] tx_data[0]
}
set pad_order(north) {test_mode VDD VSS VDDIO core_clk rst_n VSSIO VDD VSS irq}
set pad_order(south) {spi_sclk VDD VSS VDDIO spi_cs_n spi_mosi VSSIO VDD VSS spi_miso}
set pad_width 80.0
set bondpad_offset {5.0 -70.0}
set signal_port_layer Metal5

# MACROS
# Six SRAMs in one column, north to south: A0 B0, A1 B1, A2 B2. Each A faces
# its B across the buffer's channel, pins down (R0) and up (MX).
set column_offset {-60.0 -150.0}
set buffer_channel 80.0
set buffer_gap 30.0
set macro_halo 10.0
set channel_fence 1
set channel_net_fanout 16

# BANDS
set band_density_max 60.0

# GRID
set grid_ring_width 10.0
# Between the two rings, TopMetal1 then TopMetal2. The kit's rule TM2.bR
# asks 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more
# than 50.0 um, which the rings' 10 um sides are; TopMetal1 has no such
# rule and keeps its 2.0 um. The TopMetal2 feed wires keep the same space.
set grid_ring_spacing {2.0 5.0}
set grid_tm2_wide_space 5.0
set grid_ring_offset 4.5
set grid_rail_width 0.44
set grid_tm1_width 6.0
set grid_tm1_pitch 37.8
set grid_tm1_offset 13.6
set grid_tm2_width 6.0
set grid_tm2_pitch 75.6
set grid_tm2_offset 13.6
set grid_m5_width 2.0
set grid_m5_pitch 10.0
set grid_m5_offset 2.0
set grid_feed_width 10.0

# SCAN
set scan_chains 8
set scan_swap {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_ports {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6] rx_data[7]}
set scan_out_ports {tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7]}
set scan_out_mux_master sg13g2_mux2_*
set scan_out_mux_pin A1
set scan_sync_first_stage {sync[^.]*\.stage\M}
set scan_rows_per_chain 5
set scan_head_master sg13g2_dfrbpq_1
set scan_head_inverter sg13g2_inv_2
set scan_head_tie sg13g2_tiehi
set scan_head_offset 12.0  ;# um inwards from the scan input's pad register
set scan_enable_max_fanout 8

# PAD REGISTERS
# Each signal pad of the receive and transmit ports gets its own register,
# and each transmit pad also the test mux ahead of its register, in the row
# beside the pad's core pin.
# They are fixed before global placement, so that every output sees the same
# short path to its pad.
set pad_register_inputs {rx_data[*] rx_valid rx_sog}
set pad_register_outputs {tx_data[*] tx_valid tx_sog tx_uncorrectable}
set pad_register_masters {sg13g2_sdf* sg13g2_dfrbpq_*}
set pad_register_mux_master sg13g2_mux2_*
set pad_register_edge_space 2.0   ;# um from the core edge
set pad_register_cell_space 1.92  ;# um between a register and its mux

# VIA RESISTANCE
# The back end's extraction read each via of Via1 to Via4 at 2 ohm, where
# the technology LEF gives 20 ohm and sign-off extracts with the LEF's
# values. In run r30c a leaf net of the rx_clk tree had 90 ohm in the back
# end's extraction and 470 in sign-off's, and a shift-mode hold that the
# back end read at +0.065 ns failed sign-off at -0.039 ns. The back end
# sets the LEF's values on the database's cut layers, which the extraction
# reads, after the platform's RC script, so that the ECO and the final
# report read wires as sign-off does. The estimates keep the platform's
# values: with the LEF's there too (run r30e), repair at global route
# took 682 hold buffers where 339 were enough (run r30f). Only cuts between
# two routing layers are set. Returns the layers set.
proc kit_via_resistance {} {
  global tech_lef
  set in [open $tech_lef]
  set lines [split [read $in] "\n"]
  close $in
  set tech [[ord::get_db] getTech]
  set layers {}
  set layer ""
  set below ""
  foreach line $lines {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set type ""
    } elseif {$layer != "" && [regexp "^END\\s+$layer\\s*\$" $line]} {
      set below $type
      set layer ""
    } elseif {$layer != "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    } elseif {$layer != "" && $type == "CUT" && $below == "ROUTING"
              && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohm]} {
      [$tech findLayer $layer] setResistance $ohm
      lappend layers "$layer $ohm"
    }
  }
  if {$layers == {}} {
    error "no via with a RESISTANCE in $tech_lef"
  }
  puts "via resistance (ohm) from the technology LEF: [join $layers {, }]"
  return $layers
}

# SPARES
# Each cluster holds what a fix of a few gates needs, in one row. Its inputs
# sit on tie-low cells of at most spare_tie_fanout pins each, and its outputs
# are open, and a tie-high gives a used flop its reset level. 32 clusters
# make 1.1% of the logic area. They are placed after global placement,
# each in the whitespace near its point.
set spare_cluster {
  sg13g2_dfrbpq_1 3
  sg13g2_inv_1 3
  sg13g2_buf_2 2
  sg13g2_nand2_1 3
  sg13g2_nor2_1 3
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_tiehi 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 7
set spare_grid {4 6}              ;# columns and rows over the core
set spare_search 100.0            ;# um from a pad half's or the column's point
set spare_site_search 60.0        ;# um from a logic site's point
set spare_pad_inset 80.0          ;# um inside the core edge
set spare_bin 10                  ;# sites in a density bin
set spare_window 20.0             ;# um on each side of a span in its density
set spare_density_cap 0.40        ;# logic density that counts as whitespace
set spare_bus_margin 30.0         ;# um above and below a channel kept clear
set spare_bus_reach 100.0         ;# um on either side of the column
set spare_edge_keepout 40.0       ;# um inside the core edge kept clear
set spare_spacing 20.0            ;# um between clusters

# Core coordinates (um) from run r41's placement.
set spare_sites {
  regs_status 915 190 "INT_STATUS, INT_ENABLE and the SPI port"
  regs_read 805 85 "held read word and counters"
  regs_counters 685 125 "counters and last result"
  drain 888 433 "drain sequencer of the correction unit"
}

# PLACE
set dont_use_cells {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set place_density 0.60
set place_timing_driven 1
