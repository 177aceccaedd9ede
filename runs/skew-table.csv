# written by scripts/clock_check.py (make check-clocks) at commit 8032bdc-dirty, from build/flow/results/asap7/rru/base/6_final.def (sha256 697a82c9a5ba7193), build/flow/results/asap7/rru/base/6_final.spef (sha256 1c024ab623648b66), build/flow/results/asap7/rru/base/skew_schedule.csv (sha256 430cd28c181c81ef)
pin,clock,scheduled_ps,offset_ss_ps,setup_launch_ss_ps,setup_capture_ss_ps,hold_launch_ss_ps,hold_capture_ss_ps,offset_ff_ps,setup_launch_ff_ps,setup_capture_ff_ps,hold_launch_ff_ps,hold_capture_ff_ps
u_buffer.u_arbiter.bank_first[0]$_DFF_P_/CLK,core_clk,-40,-50.5,42.2,233.0,82.3,65.2,-29.0,280.3,423.6,40.2,31.9
u_buffer.u_arbiter.bank_first[1]$_DFF_P_/CLK,core_clk,-40,-50.5,41.6,299.6,60.0,121.5,-29.0,280.4,458.7,22.8,61.1
u_buffer.u_arbiter.candidate_plane[0]$_DFF_P_/CLK,core_clk,-40,-50.2,47.8,45.1,98.0,102.9,-28.7,277.9,283.2,31.2,45.3
u_buffer.u_arbiter.candidate_plane[1]$_DFF_P_/CLK,core_clk,-40,-50.3,47.7,45.8,88.7,82.3,-28.7,283.4,291.9,29.9,40.2
u_buffer.u_arbiter.candidate_plane[2]$_DFF_P_/CLK,core_clk,-40,-50.4,49.4,58.0,84.2,58.7,-28.9,280.7,298.1,27.6,25.2
u_buffer.u_arbiter.candidate_plane[3]$_DFF_P_/CLK,core_clk,-40,-50.4,53.9,58.4,58.7,96.3,-28.9,287.2,296.7,25.2,46.7
u_buffer.u_arbiter.candidate_plane[4]$_DFF_P_/CLK,core_clk,-40,-50.2,50.3,55.2,86.2,129.3,-28.7,281.2,294.1,26.4,61.1
u_buffer.u_arbiter.candidate_plane[5]$_DFF_P_/CLK,core_clk,-40,-50.3,53.6,52.5,61.5,130.0,-28.8,287.1,289.7,18.6,61.9
u_buffer.u_arbiter.candidate_plane[6]$_DFF_P_/CLK,core_clk,-40,-50.3,51.6,60.2,65.3,129.4,-28.7,282.1,295.3,18.1,60.8
u_buffer.u_arbiter.candidate_plane[7]$_DFF_P_/CLK,core_clk,-40,-50.8,51.0,62.3,94.7,61.8,-29.4,284.1,296.3,31.2,29.2
u_buffer.u_arbiter.candidate_valid[0]$_DFF_P_/CLK,core_clk,-40,-50.3,41.3,44.6,65.2,136.3,-28.7,276.4,283.2,26.1,65.9
u_buffer.u_arbiter.candidate_valid[1]$_DFF_P_/CLK,core_clk,-40,-50.4,45.3,67.7,96.3,132.5,-28.9,277.5,301.9,38.1,63.6
u_buffer.u_arbiter.candidate_valid[2]$_DFF_P_/CLK,core_clk,-40,-50.2,40.8,64.4,61.9,153.3,-28.7,276.4,294.8,23.3,75.4
u_buffer.u_arbiter.candidate_valid[3]$_DFF_P_/CLK,core_clk,-40,-50.3,44.8,65.4,61.8,129.5,-28.8,279.6,297.7,29.2,61.0
u_egress.u_chase.link_pending$_DFF_P_/CLK,core_clk,-35,-42.4,43.5,68.9,78.8,97.3,-26.0,281.3,337.3,33.5,51.5
u_egress.u_chase.read_bank[0]$_DFF_P_/CLK,core_clk,-35,-42.4,58.0,200.8,95.3,103.5,-25.9,290.5,286.1,34.7,54.5
u_egress.u_chase.read_bank[1]$_DFF_P_/CLK,core_clk,-35,-42.5,60.0,165.7,93.3,73.7,-26.0,287.7,270.3,31.7,31.5
u_egress.u_chase.read_bank[2]$_DFF_P_/CLK,core_clk,-35,-42.5,51.6,145.4,75.7,120.2,-26.1,289.6,262.3,24.5,58.3
u_egress.u_chase.read_bank[3]$_DFF_P_/CLK,core_clk,-35,-42.6,49.2,168.9,61.6,119.5,-26.1,284.8,272.2,18.8,58.3
