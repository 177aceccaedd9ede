# written by scripts/clock_check.py (make check-clocks) at commit 890f177, from build/flow/results/asap7/rru/base/6_final.def (sha256 bf0b9440f6b74de8), build/flow/results/asap7/rru/base/6_final.spef (sha256 35faee550ec35e71), build/flow/results/asap7/rru/base/skew_schedule.csv (sha256 430cd28c181c81ef)
pin,clock,scheduled_ps,offset_ss_ps,setup_launch_ss_ps,setup_capture_ss_ps,hold_launch_ss_ps,hold_capture_ss_ps,offset_ff_ps,setup_launch_ff_ps,setup_capture_ff_ps,hold_launch_ff_ps,hold_capture_ff_ps
u_buffer.u_arbiter.bank_first[0]$_DFF_P_/CLK,core_clk,-40,-48.3,11.5,311.5,79.6,93.3,-33.8,232.8,460.2,30.3,44.0
u_buffer.u_arbiter.bank_first[1]$_DFF_P_/CLK,core_clk,-40,-48.3,10.9,304.2,74.4,93.2,-33.8,229.6,457.0,31.4,49.3
u_buffer.u_arbiter.candidate_plane[0]$_DFF_P_/CLK,core_clk,-40,-47.6,45.7,95.7,53.9,97.3,-33.0,267.5,325.8,26.6,42.5
u_buffer.u_arbiter.candidate_plane[1]$_DFF_P_/CLK,core_clk,-40,-47.6,11.0,94.2,57.6,98.8,-33.0,229.1,320.9,25.1,42.9
u_buffer.u_arbiter.candidate_plane[2]$_DFF_P_/CLK,core_clk,-40,-48.1,42.1,81.8,58.5,57.6,-33.6,264.4,323.5,25.3,25.1
u_buffer.u_arbiter.candidate_plane[3]$_DFF_P_/CLK,core_clk,-40,-47.7,16.8,81.0,60.6,58.5,-33.2,235.6,318.0,26.3,25.3
u_buffer.u_arbiter.candidate_plane[4]$_DFF_P_/CLK,core_clk,-40,-47.9,36.6,77.2,62.4,45.4,-33.4,261.4,319.8,25.3,21.2
u_buffer.u_arbiter.candidate_plane[5]$_DFF_P_/CLK,core_clk,-40,-48.0,15.1,80.5,74.3,69.1,-33.5,234.9,314.7,23.7,31.9
u_buffer.u_arbiter.candidate_plane[6]$_DFF_P_/CLK,core_clk,-40,-48.3,37.8,80.7,70.2,93.1,-33.8,259.8,317.3,23.1,41.1
u_buffer.u_arbiter.candidate_plane[7]$_DFF_P_/CLK,core_clk,-40,-48.5,15.1,74.8,80.2,94.3,-34.1,235.8,312.8,26.3,41.5
u_buffer.u_arbiter.candidate_valid[0]$_DFF_P_/CLK,core_clk,-40,-47.6,7.0,112.6,70.8,95.6,-33.0,226.8,332.8,29.9,41.5
u_buffer.u_arbiter.candidate_valid[1]$_DFF_P_/CLK,core_clk,-40,-47.6,15.5,98.9,45.4,60.6,-33.1,234.9,328.0,21.2,26.3
u_buffer.u_arbiter.candidate_valid[2]$_DFF_P_/CLK,core_clk,-40,-48.1,12.3,78.8,69.1,74.4,-33.6,233.0,316.6,29.7,36.7
u_buffer.u_arbiter.candidate_valid[3]$_DFF_P_/CLK,core_clk,-40,-48.0,10.8,73.5,70.4,95.8,-33.5,233.9,315.6,26.3,42.1
u_egress.u_chase.link_pending$_DFF_P_/CLK,core_clk,-35,-38.8,9.4,56.8,81.0,60.5,-32.1,237.1,315.3,37.0,26.7
u_egress.u_chase.read_bank[0]$_DFF_P_/CLK,core_clk,-35,-38.8,21.5,123.0,59.8,107.3,-32.1,242.0,223.5,23.4,49.9
u_egress.u_chase.read_bank[1]$_DFF_P_/CLK,core_clk,-35,-38.8,29.7,111.7,60.5,190.6,-32.1,249.4,221.8,26.7,102.7
u_egress.u_chase.read_bank[2]$_DFF_P_/CLK,core_clk,-35,-38.9,18.4,127.6,64.5,99.7,-32.2,244.3,235.0,27.8,44.6
u_egress.u_chase.read_bank[3]$_DFF_P_/CLK,core_clk,-35,-38.9,25.1,90.7,62.0,110.2,-32.2,242.8,207.8,25.6,50.3
