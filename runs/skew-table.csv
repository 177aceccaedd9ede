# written by scripts/clock_check.py (make check-clocks) at commit 5a124f2-dirty, from build/flow/results/asap7/rru/base/6_final.def (sha256 aaba8466b9ec94fa), build/flow/results/asap7/rru/base/6_final.spef (sha256 461d37c3115bcfff), build/flow/results/asap7/rru/base/skew_schedule.csv (sha256 5f6254bb0597dc53)
pin,clock,scheduled_ps,offset_ss_ps,setup_launch_ss_ps,setup_capture_ss_ps,hold_launch_ss_ps,hold_capture_ss_ps,offset_ff_ps,setup_launch_ff_ps,setup_capture_ff_ps,hold_launch_ff_ps,hold_capture_ff_ps
# no flop or macro clock pin has a scheduled offset
