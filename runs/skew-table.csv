# written by scripts/clock_check.py (make check-clocks) at commit 93a444e-dirty, from build/flow/results/asap7/rru/base/6_final.def (sha256 1cc291758a6dd3a9), build/flow/results/asap7/rru/base/6_final.spef (sha256 197590dbb40d6d56), build/flow/results/asap7/rru/base/skew_schedule.csv (sha256 430cd28c181c81ef)
pin,clock,scheduled_ps,offset_ss_ps,setup_launch_ss_ps,setup_capture_ss_ps,hold_launch_ss_ps,hold_capture_ss_ps,offset_ff_ps,setup_launch_ff_ps,setup_capture_ff_ps,hold_launch_ff_ps,hold_capture_ff_ps
u_buffer.u_arbiter.bank_first[0]$_DFF_P_/CLK,core_clk,-40,-48.1,36.2,338.6,97.0,71.7,-29.9,272.8,464.9,32.6,33.7
u_buffer.u_arbiter.bank_first[1]$_DFF_P_/CLK,core_clk,-40,-48.0,35.9,183.3,61.8,59.4,-29.8,269.1,406.1,29.0,25.5
u_buffer.u_arbiter.candidate_plane[0]$_DFF_P_/CLK,core_clk,-40,-47.5,46.2,42.2,65.0,104.2,-29.2,279.8,299.5,27.8,53.2
u_buffer.u_arbiter.candidate_plane[1]$_DFF_P_/CLK,core_clk,-40,-47.5,36.6,59.4,72.3,65.0,-29.2,272.2,303.9,22.0,27.8
u_buffer.u_arbiter.candidate_plane[2]$_DFF_P_/CLK,core_clk,-40,-47.4,41.1,65.1,91.7,98.9,-29.1,277.9,307.8,30.3,49.1
u_buffer.u_arbiter.candidate_plane[3]$_DFF_P_/CLK,core_clk,-40,-47.7,41.5,57.7,54.9,127.8,-29.5,274.2,302.4,22.9,61.3
u_buffer.u_arbiter.candidate_plane[4]$_DFF_P_/CLK,core_clk,-40,-47.6,40.1,61.1,57.2,55.9,-29.3,276.1,304.7,23.2,22.5
u_buffer.u_arbiter.candidate_plane[5]$_DFF_P_/CLK,core_clk,-40,-47.6,39.3,63.5,55.9,89.4,-29.4,273.2,309.0,22.5,40.2
u_buffer.u_arbiter.candidate_plane[6]$_DFF_P_/CLK,core_clk,-40,-47.6,35.9,73.2,58.3,105.1,-29.3,273.7,309.6,24.0,50.2
u_buffer.u_arbiter.candidate_plane[7]$_DFF_P_/CLK,core_clk,-40,-47.6,48.6,72.1,59.4,122.1,-29.3,277.8,309.1,25.5,54.5
u_buffer.u_arbiter.candidate_valid[0]$_DFF_P_/CLK,core_clk,-40,-47.5,34.2,65.5,71.7,58.3,-29.2,268.7,311.4,33.7,24.0
u_buffer.u_arbiter.candidate_valid[1]$_DFF_P_/CLK,core_clk,-40,-47.7,32.9,63.1,72.4,54.9,-29.5,267.3,307.5,27.8,22.9
u_buffer.u_arbiter.candidate_valid[2]$_DFF_P_/CLK,core_clk,-40,-47.6,36.9,81.3,67.0,57.2,-29.3,271.9,318.3,23.5,23.2
u_buffer.u_arbiter.candidate_valid[3]$_DFF_P_/CLK,core_clk,-40,-47.8,35.1,65.7,77.7,61.8,-29.5,269.1,305.9,28.2,29.0
u_egress.u_chase.link_pending$_DFF_P_/CLK,core_clk,-35,-40.8,35.4,76.0,75.9,90.8,-28.2,274.8,347.6,25.2,39.0
u_egress.u_chase.read_bank[0]$_DFF_P_/CLK,core_clk,-35,-41.1,49.1,208.1,85.0,93.4,-28.5,283.9,291.7,28.1,40.3
u_egress.u_chase.read_bank[1]$_DFF_P_/CLK,core_clk,-35,-41.3,57.4,154.5,74.7,116.3,-28.7,286.3,265.3,27.7,53.7
u_egress.u_chase.read_bank[2]$_DFF_P_/CLK,core_clk,-35,-41.1,36.0,212.9,59.9,120.6,-28.6,277.2,289.9,18.9,57.2
u_egress.u_chase.read_bank[3]$_DFF_P_/CLK,core_clk,-35,-41.3,38.0,166.1,86.2,69.6,-28.8,275.5,272.1,30.8,36.5
