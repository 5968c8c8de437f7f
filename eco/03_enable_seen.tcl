# ============================================================================
# 03_enable_seen.tcl
# Patch 03 on the partition's spare cells
# ============================================================================

# The synchronizer of the sample side's enable sits halfway between the
# sample FIFO and the sequencer's start gate, about 600 um from each, so
# that neither wire needs a buffer. Its flops join the scan chain at
# cfg_rdata_in[10], beside their group, and take that flop's clock leaf and
# scan enable. Their reset comes from a core reset net nearby with room for
# two more loads under the fanout limit of 8.
#
# The start gate _30351_ is the AND of the sequencer's idle decode (state[1:0]
# and state[2] zero), ctl_run and sample_ready. Its state[1:0] input goes
# through a mux that forces it low while the enable is seen high, with the
# mux's A1 input left on its tie. No net that the change touches has a
# Metal5 wire in release 1.1, so the straps' layer keeps its mask.
set metal_cells {
  {u_sample_fifo.u_enable_seen_sync.stage_1 sg13g2_sdfrbpq_1 {cfg_rdata_in[10]$_DFF_P_}
    {D       {net u_sample_fifo.u_enable_sync.q}
     CLK     {pin cfg_rdata_in[10]$_DFF_P_ CLK}
     RESET_B {pin u_replica_gen.rep_phase[1]$_DFF_PN0_ RESET_B}
     SCE     {pin cfg_rdata_in[10]$_DFF_P_ SCE}
     SCD     {pin cfg_rdata_in[10]$_DFF_P_ Q}
     Q       {new u_sample_fifo.u_enable_seen_sync.stage_1}}}
  {u_sample_fifo.u_enable_seen_sync.q sg13g2_sdfrbpq_1 {u_sample_fifo.u_enable_seen_sync.stage_1}
    {D       {new u_sample_fifo.u_enable_seen_sync.stage_1}
     CLK     {pin cfg_rdata_in[10]$_DFF_P_ CLK}
     RESET_B {pin u_replica_gen.rep_phase[1]$_DFF_PN0_ RESET_B}
     SCE     {pin cfg_rdata_in[10]$_DFF_P_ SCE}
     SCD     {new u_sample_fifo.u_enable_seen_sync.stage_1}
     Q       {new u_sample_fifo.sample_enabled}}}
  {u_sequencer.start_idle sg13g2_mux2_1 {_30351_}
    {A0 {pin _30351_ A}
     S  {new u_sample_fifo.sample_enabled}
     X  {new u_sequencer.start_idle}}}
}

# The chain goes on from the second stage, and the start gate takes the
# masked idle state
set metal_reconnects {
  {u_lane_array.g_lane[41].u_lane.shadow[25]$_DFFE_PP_ SCD {new u_sample_fifo.sample_enabled}}
  {_30351_ A {new u_sequencer.start_idle}}
}
