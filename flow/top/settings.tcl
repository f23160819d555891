# -----------------------------------------------------------------------------
# settings.tcl
# Top floorplan, grid and placement settings
# -----------------------------------------------------------------------------

# =============================================================================
# Outline
# =============================================================================
set die_aspect        1.6
# The spine is 44 rows and the channel 27 steps of the macro grid.
set spine_width       11.88
set channel_width     11.664
set channel_limit     12.0
# Lowest common multiple of the site width (0.054) and the M5 pitch (0.048),
# so that every macro corner is on the site grid and on the vertical tracks.
set macro_grid        0.432
set row_height        0.27
set site_name         asap7sc7p5t

# =============================================================================
# Macros
# =============================================================================
set slice_master      cbc_slice
set sram_master       fakeram_256x128
set ingress_pattern   *ingress*
set egress_pattern    *egress*
# No copy is mirrored in x, so a slice pin lies at the same distance from
# the slice's west edge in every quadrant.
set slice_orient      {0 R0 1 R0 2 MX 3 MX}
set slice_halo        0.54
set sram_halo         2.0
set sram_edge_gap     2.16

# =============================================================================
# Pins
# =============================================================================
set pin_hor_layers    {M4 M6}
set pin_ver_layers    {M5 M7}
set clock_pin_layer   M4
set lookup_span       26.0
# Room kept between an edge pin and a supply strap on the same edge
set pin_strap_margin  0.5

# =============================================================================
# Routing
# =============================================================================
set signal_layers     {M2 M7}
set power_only_layers {M8 M9}

# =============================================================================
# Power grid
# =============================================================================
# M5 feeds the rails of the 12 um channel, where the payload channel stages
# draw most. At a pitch of 10.8 um the channel read 2.02% of static drop.
set rail_width        0.018
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
# At an offset of 1.2 um the last strap pair stood on the east edge and past
# it, and its via stacks shorted the NoC pins there (run top_route_011).
set m5_offset         2.7
# Beside the slices the spine's rows hold repeaters only (see place.tcl).
set spine_m5_pitch    21.6
set m6_width          0.288
set m6_spacing        0.096
set m6_offset         2.7
set m6_pitch          10.8
set m7_width          0.544
set m7_spacing        0.128
set m7_offset         3.6
set m7_pitch          10.8
set m8_width          1.6
# Straps of 1.6 um want 1.0 um beside a parallel run of 1.8 um or more.
set m8_spacing        1.0
set m8_pitch          21.6
set m9_width          1.6
set m9_spacing        1.0
set m9_pitch          21.6
set sram_m5_pitch     4.32
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

# =============================================================================
# Placement
# =============================================================================
set place_density     0.60

# Payload bus stages, by register name: side of the spine, span and patterns.
# The install bus runs over the north slices and the read bus over the south
# slices, each registered at its source, in the channel between the slice
# columns and at its sink. Every stage stands level with the band of its bus.
set payload_regions {
    install_source  {north west    {u_payload_engine.u_ingress.link_* u_payload_engine.u_ingress.beat_*}}
    install_stage   {north channel {u_payload_engine.u_ingress_channel_stage.*}}
    install_sink    {north east    {u_payload_engine.u_install_receiver.*}}
    read_source     {south east    {u_payload_engine.u_egress.link_*}}
    read_stage      {south channel {u_payload_engine.u_egress_channel_stage.*}}
    read_sink       {south west    {u_payload_engine.u_stream_receiver.*}}
}

# Units by end. The lookup side of the slices faces west and the payload
# side east, so every unit talks to the slices from the end of its group.
# Registers already in a payload region stay there.
set unit_regions {
    west_units   west   {u_lookup_router.* u_payload_engine.u_ingress.* u_reg_block.*
                         u_fab_reset_sync.* u_west_reset.*}
    east_units   east   {u_payload_engine.u_cmd_arbiter.* u_payload_engine.u_dispatch.*
                         u_payload_engine.u_noc_master.* u_payload_engine.u_egress.*
                         u_payload_engine.u_registers.* u_payload_engine.u_reg_target.*
                         u_east_reset.*}
    centre_units centre {u_core_reset_sync.* u_reg_stage.*}
}
set centre_density    0.25

# Slice pin groups by name. The east slices' lookup groups and events and
# the west slices' payload groups cross the column gap on band repeaters.
set lookup_pins       {lane_valid* lane_data* queue_used* rsp_valid rsp_data* ready events*}
set payload_pins      {cmd_valid cmd_ready cmd_data* free_ack evict_ack}
# A gap between the slice's M6 obstructions is a band when it is at least
# this tall. The gaps over its supply straps are under 1 um.
set band_min_height   10.0
# The band runs are up to 260 um of M6 and M7 with no room for a repeater,
# and BUFx4 left 69 of their pins over the slew limit (run top_route_012).
set band_buffer       BUFx12f_ASAP7_75t_L
set band_box_width    6.0

# Payload bus registers, whose nets cross a slice unbuffered
set payload_buses {
    north {u_payload_engine.u_ingress.link_* u_payload_engine.u_ingress.beat_*
           u_payload_engine.u_ingress_channel_stage.* u_payload_engine.u_install_receiver.link_credit*}
    south {u_payload_engine.u_egress.link_* u_payload_engine.u_egress_channel_stage.*
           u_payload_engine.u_stream_receiver.link_credit*}
}
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL*}
set place_wns_limit   -62
set threads           6

# =============================================================================
# Clock tree and routing
# =============================================================================
# Clock wires are estimated on M5, where the trunk and branches are expected.
set clock_layers      {M4 M7}
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew    25
set clock_max_slew    45
set route_adjustment  0.0
# Signal wires that any cut of the spine may carry, on its horizontal layers.
# M6 in the spine is closed to the router, and the band runs keep to M6 and
# M7, so that no band run can take the spine.
set spine_layers      {M2 M4}
set spine_closed      M6
set spine_wires       290
set band_run_layers   M6-M7
# Share of a band's M6 tracks that the router may fill
set band_share        0.70
set route_time_limit  3600
# The spine is routed over its capacity (see the floorplan document), so the
# router stops after a bounded number of passes and the flow goes on to GDS
# with its faults reported, for sign-off to list.
set route_end_iteration 12
set stop_on_faults    0
set filler_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
