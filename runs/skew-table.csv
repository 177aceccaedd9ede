# written by scripts/clock_check.py (make check-clocks) at commit v1.1-24-g72bad5a-dirty, from build/flow/results/asap7/rru/base/6_final.def (sha256 e0743df0cf17a7d7), build/flow/results/asap7/rru/base/6_final.spef (sha256 22820d1fe9bc261f), build/flow/results/asap7/rru/base/skew_schedule.csv (sha256 4276e9113a3d7e94)
pin,clock,scheduled_ps,offset_ss_ps,setup_launch_ss_ps,setup_capture_ss_ps,hold_launch_ss_ps,hold_capture_ss_ps,offset_ff_ps,setup_launch_ff_ps,setup_capture_ff_ps,hold_launch_ff_ps,hold_capture_ff_ps
u_buffer.u_arbiter.bank_first[0]$_DFF_P_/CLK,core_clk,-20,-12.7,12.6,293.5,99.9,67.2,-14.4,243.3,427.1,44.3,29.3
u_buffer.u_arbiter.bank_first[1]$_DFF_P_/CLK,core_clk,-20,-12.5,11.9,197.4,106.3,56.0,-14.1,242.9,381.1,44.8,28.4
u_buffer.u_arbiter.candidate_plane[0]$_DFF_P_/CLK,core_clk,-20,-12.5,23.5,73.2,65.8,93.5,-14.1,259.5,299.0,28.5,48.6
u_buffer.u_arbiter.candidate_plane[1]$_DFF_P_/CLK,core_clk,-20,-12.4,11.2,59.9,67.2,113.6,-13.9,243.4,294.1,29.3,56.3
u_buffer.u_arbiter.candidate_plane[2]$_DFF_P_/CLK,core_clk,-20,-12.3,25.3,55.3,86.3,110.5,-13.8,261.0,291.2,29.0,47.1
u_buffer.u_arbiter.candidate_plane[3]$_DFF_P_/CLK,core_clk,-20,-12.2,12.6,60.0,81.0,73.9,-13.7,241.7,297.2,32.4,36.8
u_buffer.u_arbiter.candidate_plane[4]$_DFF_P_/CLK,core_clk,-20,-12.3,24.4,61.1,59.2,128.6,-13.9,260.8,303.1,25.5,59.7
u_buffer.u_arbiter.candidate_plane[5]$_DFF_P_/CLK,core_clk,-20,-12.4,16.5,50.5,62.0,91.5,-14.0,246.0,297.7,26.9,46.4
u_buffer.u_arbiter.candidate_plane[6]$_DFF_P_/CLK,core_clk,-20,-12.1,26.7,86.3,59.3,59.2,-13.6,261.6,306.7,23.7,25.5
u_buffer.u_arbiter.candidate_plane[7]$_DFF_P_/CLK,core_clk,-20,-12.0,16.4,74.5,91.2,152.6,-13.6,244.0,309.0,44.0,71.6
u_buffer.u_arbiter.candidate_valid[0]$_DFF_P_/CLK,core_clk,-20,-12.4,10.3,95.7,86.9,65.8,-14.0,239.7,311.5,31.3,28.5
u_buffer.u_arbiter.candidate_valid[1]$_DFF_P_/CLK,core_clk,-20,-12.2,11.1,85.5,81.6,107.1,-13.8,240.0,305.9,32.5,49.6
u_buffer.u_arbiter.candidate_valid[2]$_DFF_P_/CLK,core_clk,-20,-12.4,10.6,67.5,95.7,62.0,-14.0,243.0,304.4,31.2,26.9
u_buffer.u_arbiter.candidate_valid[3]$_DFF_P_/CLK,core_clk,-20,-12.1,12.1,105.8,98.3,91.2,-13.6,240.5,317.1,35.5,44.0
u_egress.u_chase.link_pending$_DFF_P_/CLK,core_clk,-20,-20.5,26.8,70.6,90.6,66.2,-18.5,252.7,316.7,38.9,35.8
u_egress.u_chase.read_bank[0]$_DFF_P_/CLK,core_clk,-20,-20.6,24.8,147.0,74.6,111.0,-18.6,248.8,244.9,29.5,58.3
u_egress.u_chase.read_bank[1]$_DFF_P_/CLK,core_clk,-20,-20.5,30.3,165.5,80.7,69.1,-18.6,252.2,252.3,33.3,36.5
u_egress.u_chase.read_bank[2]$_DFF_P_/CLK,core_clk,-20,-20.5,38.7,122.7,93.3,59.3,-18.6,258.3,226.3,32.3,23.7
u_egress.u_chase.read_bank[3]$_DFF_P_/CLK,core_clk,-20,-20.4,30.6,127.9,95.8,139.8,-18.4,255.0,230.3,31.0,70.7
