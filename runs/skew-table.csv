# written by scripts/clock_check.py (make check-clocks) at commit 8a0881c-dirty, from build/flow/results/asap7/rru/base/6_final.def (sha256 baba5c9177040a88), build/flow/results/asap7/rru/base/6_final.spef (sha256 9ec59e4d7078c472), build/flow/results/asap7/rru/base/skew_schedule.csv (sha256 430cd28c181c81ef)
pin,clock,scheduled_ps,offset_ss_ps,setup_launch_ss_ps,setup_capture_ss_ps,hold_launch_ss_ps,hold_capture_ss_ps,offset_ff_ps,setup_launch_ff_ps,setup_capture_ff_ps,hold_launch_ff_ps,hold_capture_ff_ps
u_buffer.u_arbiter.bank_first[0]$_DFF_P_/CLK,core_clk,-40,-44.8,11.7,248.6,104.5,95.9,-28.8,217.8,423.5,40.9,44.6
u_buffer.u_arbiter.bank_first[1]$_DFF_P_/CLK,core_clk,-40,-44.9,13.9,245.2,98.6,96.2,-28.8,219.6,423.8,36.9,48.0
u_buffer.u_arbiter.candidate_plane[0]$_DFF_P_/CLK,core_clk,-40,-44.5,37.8,84.9,90.3,85.1,-28.4,267.6,321.1,33.9,37.8
u_buffer.u_arbiter.candidate_plane[1]$_DFF_P_/CLK,core_clk,-40,-44.9,12.0,94.8,77.0,96.1,-28.9,217.8,328.2,35.3,45.8
u_buffer.u_arbiter.candidate_plane[2]$_DFF_P_/CLK,core_clk,-40,-44.4,47.5,54.9,51.2,98.9,-28.3,270.9,308.3,22.6,45.6
u_buffer.u_arbiter.candidate_plane[3]$_DFF_P_/CLK,core_clk,-40,-44.4,7.4,84.2,102.3,93.9,-28.3,218.6,326.6,36.4,42.4
u_buffer.u_arbiter.candidate_plane[4]$_DFF_P_/CLK,core_clk,-40,-44.4,46.0,69.1,82.3,89.4,-28.2,268.5,307.7,28.6,40.2
u_buffer.u_arbiter.candidate_plane[5]$_DFF_P_/CLK,core_clk,-40,-45.0,10.8,30.4,96.1,134.9,-29.0,217.6,294.3,43.8,65.2
u_buffer.u_arbiter.candidate_plane[6]$_DFF_P_/CLK,core_clk,-40,-44.5,47.4,79.4,88.5,94.0,-28.4,270.8,317.1,29.4,42.4
u_buffer.u_arbiter.candidate_plane[7]$_DFF_P_/CLK,core_clk,-40,-44.6,12.9,84.9,107.0,93.6,-28.6,219.1,323.0,37.3,42.0
u_buffer.u_arbiter.candidate_valid[0]$_DFF_P_/CLK,core_clk,-40,-44.9,7.1,84.1,111.5,80.8,-28.8,214.6,323.4,44.0,37.0
u_buffer.u_arbiter.candidate_valid[1]$_DFF_P_/CLK,core_clk,-40,-45.0,7.5,77.1,89.8,121.5,-29.0,218.0,323.3,36.4,61.2
u_buffer.u_arbiter.candidate_valid[2]$_DFF_P_/CLK,core_clk,-40,-45.0,9.1,60.9,80.2,77.0,-28.9,215.9,313.8,32.6,35.3
u_buffer.u_arbiter.candidate_valid[3]$_DFF_P_/CLK,core_clk,-40,-44.5,8.5,83.1,106.9,51.2,-28.4,217.8,322.9,36.1,22.6
u_egress.u_chase.link_pending$_DFF_P_/CLK,core_clk,-35,-44.4,24.2,42.5,96.2,115.4,-29.7,228.6,304.0,34.9,58.4
u_egress.u_chase.read_bank[0]$_DFF_P_/CLK,core_clk,-35,-44.5,18.3,133.2,87.1,90.0,-29.8,221.7,241.0,32.7,42.1
u_egress.u_chase.read_bank[1]$_DFF_P_/CLK,core_clk,-35,-44.5,9.5,139.3,80.8,107.0,-29.7,221.0,244.5,37.0,48.4
u_egress.u_chase.read_bank[2]$_DFF_P_/CLK,core_clk,-35,-44.5,22.2,107.3,85.1,88.8,-29.8,226.2,226.3,31.1,41.2
u_egress.u_chase.read_bank[3]$_DFF_P_/CLK,core_clk,-35,-44.6,13.5,138.6,81.6,98.6,-29.9,222.1,244.2,29.6,51.5
