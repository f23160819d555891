# -----------------------------------------------------------------------------
# top_units.tcl
# Top units by place and instance name pattern
# -----------------------------------------------------------------------------
# Rows in table order. An instance takes the first row that one of its name
# patterns matches, so the response collection stands before the rest of
# the router.
set units {
    west    "Response collection (T2, T3, queues)" {u_lookup_router.g_collect* u_lookup_router.g_response*
                                                    u_lookup_router.t2_valid*}
    west    "Lookup router (T0, lanes, credits)"   {u_lookup_router.*}
    west    "Ingress staging"                      {u_payload_engine.u_ingress.*}
    west    "Stream receiver"                      {u_payload_engine.u_stream_receiver.*}
    west    "Statistics counters"                  {u_reg_block.u_stat_counters.*}
    west    "Register bridge"                      {u_reg_block.u_reg_bridge.*}
    west    "Register link initiators"             {u_reg_block.g_slice_link* u_reg_block.u_engine_initiator.*}
    west    "AHB-Lite slave, fabric reset"         {u_reg_block.u_ahb_slave.* u_fab_reset_sync.*}
    channel "Channel stages"                       {u_payload_engine.u_ingress_channel_stage.*
                                                    u_payload_engine.u_egress_channel_stage.*}
    centre  "Core reset synchronizer"              {u_core_reset_sync.*}
    centre  "Register stage"                       {u_reg_stage.*}
    east    "Command arbiter"                      {u_payload_engine.u_cmd_arbiter.*}
    east    "Payload dispatch"                     {u_payload_engine.u_dispatch.*}
    east    "Install receiver"                     {u_payload_engine.u_install_receiver.*}
    east    "Egress staging"                       {u_payload_engine.u_egress.*}
    east    "NoC master"                           {u_payload_engine.u_noc_master.*}
    east    "Payload registers"                    {u_payload_engine.u_registers.*}
    east    "Register link target"                 {u_payload_engine.u_reg_target.*}
    other   "Port gates, ready register, ties"     {u_west_reset.* u_east_reset.* slices_ready*}
}
