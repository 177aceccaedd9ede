patience = 3

# The supply enters where the chip's M8 straps cross the block's M7 straps (Louny-RRU integration
# notes, Power): one M8 strap of each supply every 21.6 um up the block, VDD from 5.4 um and VSS
# from 16.2 um, each feeding every M7 strap of its own net. The points below are generated from the
# final DEF by scripts/power_sources.py (make power-sources), and check-power-sources compares them.
[power]
mode = "func"
sources.VDD = [
  ["M7", 4.832, 5.4], ["M7", 4.832, 27.0], ["M7", 4.832, 48.6], ["M7", 4.832, 70.2], ["M7", 4.832, 91.8],
  ["M7", 4.832, 113.4], ["M7", 15.632, 5.4], ["M7", 15.632, 27.0], ["M7", 15.632, 48.6], ["M7", 15.632, 70.2],
  ["M7", 15.632, 91.8], ["M7", 15.632, 113.4], ["M7", 26.432, 5.4], ["M7", 26.432, 27.0], ["M7", 26.432, 48.6],
  ["M7", 26.432, 70.2], ["M7", 26.432, 91.8], ["M7", 26.432, 113.4], ["M7", 37.232, 5.4], ["M7", 37.232, 27.0],
  ["M7", 37.232, 48.6], ["M7", 37.232, 70.2], ["M7", 37.232, 91.8], ["M7", 37.232, 113.4], ["M7", 46.559, 5.4],
  ["M7", 48.032, 27.0], ["M7", 48.032, 48.6], ["M7", 48.032, 70.2], ["M7", 48.032, 91.8], ["M7", 48.032, 113.4],
  ["M7", 48.719, 5.4], ["M7", 50.879, 5.4], ["M7", 58.832, 5.4], ["M7", 58.832, 27.0], ["M7", 58.832, 48.6],
  ["M7", 58.832, 70.2], ["M7", 58.832, 91.8], ["M7", 58.832, 113.4], ["M7", 69.632, 5.4], ["M7", 69.632, 27.0],
  ["M7", 69.632, 48.6], ["M7", 69.632, 70.2], ["M7", 69.632, 91.8], ["M7", 69.632, 113.4], ["M7", 80.432, 5.4],
  ["M7", 80.432, 27.0], ["M7", 80.432, 48.6], ["M7", 80.432, 70.2], ["M7", 80.432, 91.8], ["M7", 80.432, 113.4],
  ["M7", 91.232, 5.4], ["M7", 91.232, 27.0], ["M7", 91.232, 48.6], ["M7", 91.232, 70.2], ["M7", 91.232, 91.8],
  ["M7", 91.232, 113.4], ["M7", 102.032, 5.4], ["M7", 102.032, 27.0], ["M7", 102.032, 48.6], ["M7", 102.032, 70.2],
  ["M7", 102.032, 91.8], ["M7", 102.032, 113.4], ["M7", 112.832, 5.4], ["M7", 112.832, 27.0], ["M7", 112.832, 48.6],
  ["M7", 112.832, 70.2], ["M7", 112.832, 91.8], ["M7", 112.832, 113.4], ["M7", 123.632, 5.4], ["M7", 123.632, 27.0],
  ["M7", 123.632, 48.6], ["M7", 123.632, 70.2], ["M7", 123.632, 91.8], ["M7", 123.632, 113.4], ["M7", 134.432, 5.4],
  ["M7", 134.432, 27.0], ["M7", 134.432, 48.6], ["M7", 134.432, 70.2], ["M7", 134.432, 91.8], ["M7", 134.432, 113.4],
  ["M7", 145.232, 5.4], ["M7", 145.232, 27.0], ["M7", 145.232, 48.6], ["M7", 145.232, 70.2], ["M7", 145.232, 91.8],
  ["M7", 145.232, 113.4], ["M7", 156.032, 5.4], ["M7", 156.032, 27.0], ["M7", 156.032, 48.6], ["M7", 156.032, 70.2],
  ["M7", 156.032, 91.8], ["M7", 156.032, 113.4], ["M7", 166.832, 5.4], ["M7", 166.832, 27.0], ["M7", 166.832, 48.6],
  ["M7", 166.832, 70.2], ["M7", 166.832, 91.8], ["M7", 166.832, 113.4], ["M7", 177.632, 5.4], ["M7", 177.632, 27.0],
  ["M7", 177.632, 48.6], ["M7", 177.632, 70.2], ["M7", 177.632, 91.8], ["M7", 177.632, 113.4], ["M7", 188.432, 5.4],
  ["M7", 188.432, 27.0], ["M7", 188.432, 48.6], ["M7", 188.432, 70.2], ["M7", 188.432, 91.8], ["M7", 188.432, 113.4],
  ["M7", 199.232, 5.4], ["M7", 199.232, 27.0], ["M7", 199.232, 48.6], ["M7", 199.232, 70.2], ["M7", 199.232, 91.8],
  ["M7", 199.232, 113.4], ["M7", 210.032, 5.4], ["M7", 210.032, 27.0], ["M7", 210.032, 48.6], ["M7", 210.032, 70.2],
  ["M7", 210.032, 91.8], ["M7", 210.032, 113.4], ["M7", 220.832, 5.4], ["M7", 220.832, 27.0], ["M7", 220.832, 48.6],
  ["M7", 220.832, 70.2], ["M7", 220.832, 91.8], ["M7", 220.832, 113.4], ["M7", 231.632, 5.4], ["M7", 231.632, 27.0],
  ["M7", 231.632, 48.6], ["M7", 231.632, 70.2], ["M7", 231.632, 91.8], ["M7", 231.632, 113.4], ["M7", 242.432, 5.4],
  ["M7", 242.432, 27.0], ["M7", 242.432, 48.6], ["M7", 242.432, 70.2], ["M7", 242.432, 91.8], ["M7", 242.432, 113.4],
  ["M7", 253.232, 5.4], ["M7", 253.232, 27.0], ["M7", 253.232, 48.6], ["M7", 253.232, 70.2], ["M7", 253.232, 91.8],
  ["M7", 253.232, 113.4], ["M7", 264.032, 5.4], ["M7", 264.032, 27.0], ["M7", 264.032, 48.6], ["M7", 264.032, 70.2],
  ["M7", 264.032, 91.8], ["M7", 264.032, 113.4], ["M7", 274.832, 5.4], ["M7", 274.832, 27.0], ["M7", 274.832, 48.6],
  ["M7", 274.832, 70.2], ["M7", 274.832, 91.8], ["M7", 274.832, 113.4], ["M7", 285.632, 5.4], ["M7", 285.632, 27.0],
  ["M7", 285.632, 48.6], ["M7", 285.632, 70.2], ["M7", 285.632, 91.8], ["M7", 285.632, 113.4], ["M7", 296.432, 5.4],
  ["M7", 296.432, 27.0], ["M7", 296.432, 48.6], ["M7", 296.432, 70.2], ["M7", 296.432, 91.8], ["M7", 296.432, 113.4],
  ["M7", 307.232, 5.4], ["M7", 307.232, 27.0], ["M7", 307.232, 48.6], ["M7", 307.232, 70.2], ["M7", 307.232, 91.8],
  ["M7", 307.232, 113.4], ["M7", 318.032, 5.4], ["M7", 318.032, 27.0], ["M7", 318.032, 48.6], ["M7", 318.032, 70.2],
  ["M7", 318.032, 91.8], ["M7", 318.032, 113.4], ["M7", 328.832, 5.4], ["M7", 328.832, 27.0], ["M7", 328.832, 48.6],
  ["M7", 328.832, 70.2], ["M7", 328.832, 91.8], ["M7", 328.832, 113.4], ["M7", 339.632, 5.4], ["M7", 339.632, 27.0],
  ["M7", 339.632, 48.6], ["M7", 339.632, 70.2], ["M7", 339.632, 91.8], ["M7", 339.632, 113.4], ["M7", 350.432, 5.4],
  ["M7", 350.432, 27.0], ["M7", 350.432, 48.6], ["M7", 350.432, 70.2], ["M7", 350.432, 91.8], ["M7", 350.432, 113.4],
  ["M7", 361.232, 5.4], ["M7", 361.232, 27.0], ["M7", 361.232, 48.6], ["M7", 361.232, 70.2], ["M7", 361.232, 91.8],
  ["M7", 361.232, 113.4], ["M7", 372.032, 5.4], ["M7", 372.032, 27.0], ["M7", 372.032, 48.6], ["M7", 372.032, 70.2],
  ["M7", 372.032, 91.8], ["M7", 372.032, 113.4], ["M7", 382.832, 5.4], ["M7", 382.832, 27.0], ["M7", 382.832, 48.6],
  ["M7", 382.832, 70.2], ["M7", 382.832, 91.8], ["M7", 382.832, 113.4], ["M7", 393.632, 5.4], ["M7", 393.632, 27.0],
  ["M7", 393.632, 48.6], ["M7", 393.632, 70.2], ["M7", 393.632, 91.8], ["M7", 393.632, 113.4], ["M7", 404.432, 5.4],
  ["M7", 404.432, 27.0], ["M7", 404.432, 48.6], ["M7", 404.432, 70.2], ["M7", 404.432, 91.8], ["M7", 404.432, 113.4],
  ["M7", 415.232, 5.4], ["M7", 415.232, 27.0], ["M7", 415.232, 48.6], ["M7", 415.232, 70.2], ["M7", 415.232, 91.8],
  ["M7", 415.232, 113.4], ["M7", 418.295, 5.4], ["M7", 420.455, 5.4], ["M7", 422.615, 5.4], ["M7", 426.032, 5.4],
  ["M7", 426.032, 27.0], ["M7", 426.032, 48.6], ["M7", 426.032, 70.2], ["M7", 426.032, 91.8], ["M7", 426.032, 113.4],
  ["M7", 436.832, 5.4], ["M7", 436.832, 27.0], ["M7", 436.832, 48.6], ["M7", 436.832, 70.2], ["M7", 436.832, 91.8],
  ["M7", 436.832, 113.4], ["M7", 447.632, 5.4], ["M7", 447.632, 27.0], ["M7", 447.632, 48.6], ["M7", 447.632, 70.2],
  ["M7", 447.632, 91.8], ["M7", 447.632, 113.4], ["M7", 458.432, 5.4], ["M7", 458.432, 27.0], ["M7", 458.432, 48.6],
  ["M7", 458.432, 70.2], ["M7", 458.432, 91.8], ["M7", 458.432, 113.4],
]
sources.VSS = [
  ["M7", 4.160, 16.2], ["M7", 4.160, 37.8], ["M7", 4.160, 59.4], ["M7", 4.160, 81.0], ["M7", 4.160, 102.6],
  ["M7", 14.960, 16.2], ["M7", 14.960, 37.8], ["M7", 14.960, 59.4], ["M7", 14.960, 81.0], ["M7", 14.960, 102.6],
  ["M7", 25.760, 16.2], ["M7", 25.760, 37.8], ["M7", 25.760, 59.4], ["M7", 25.760, 81.0], ["M7", 25.760, 102.6],
  ["M7", 36.560, 16.2], ["M7", 36.560, 37.8], ["M7", 36.560, 59.4], ["M7", 36.560, 81.0], ["M7", 36.560, 102.6],
  ["M7", 45.887, 16.2], ["M7", 47.360, 37.8], ["M7", 47.360, 59.4], ["M7", 47.360, 81.0], ["M7", 47.360, 102.6],
  ["M7", 48.047, 16.2], ["M7", 50.207, 16.2], ["M7", 58.160, 16.2], ["M7", 58.160, 37.8], ["M7", 58.160, 59.4],
  ["M7", 58.160, 81.0], ["M7", 58.160, 102.6], ["M7", 68.960, 16.2], ["M7", 68.960, 37.8], ["M7", 68.960, 59.4],
  ["M7", 68.960, 81.0], ["M7", 68.960, 102.6], ["M7", 79.760, 16.2], ["M7", 79.760, 37.8], ["M7", 79.760, 59.4],
  ["M7", 79.760, 81.0], ["M7", 79.760, 102.6], ["M7", 90.560, 16.2], ["M7", 90.560, 37.8], ["M7", 90.560, 59.4],
  ["M7", 90.560, 81.0], ["M7", 90.560, 102.6], ["M7", 101.360, 16.2], ["M7", 101.360, 37.8], ["M7", 101.360, 59.4],
  ["M7", 101.360, 81.0], ["M7", 101.360, 102.6], ["M7", 112.160, 16.2], ["M7", 112.160, 37.8], ["M7", 112.160, 59.4],
  ["M7", 112.160, 81.0], ["M7", 112.160, 102.6], ["M7", 122.960, 16.2], ["M7", 122.960, 37.8], ["M7", 122.960, 59.4],
  ["M7", 122.960, 81.0], ["M7", 122.960, 102.6], ["M7", 133.760, 16.2], ["M7", 133.760, 37.8], ["M7", 133.760, 59.4],
  ["M7", 133.760, 81.0], ["M7", 133.760, 102.6], ["M7", 144.560, 16.2], ["M7", 144.560, 37.8], ["M7", 144.560, 59.4],
  ["M7", 144.560, 81.0], ["M7", 144.560, 102.6], ["M7", 155.360, 16.2], ["M7", 155.360, 37.8], ["M7", 155.360, 59.4],
  ["M7", 155.360, 81.0], ["M7", 155.360, 102.6], ["M7", 166.160, 16.2], ["M7", 166.160, 37.8], ["M7", 166.160, 59.4],
  ["M7", 166.160, 81.0], ["M7", 166.160, 102.6], ["M7", 176.960, 16.2], ["M7", 176.960, 37.8], ["M7", 176.960, 59.4],
  ["M7", 176.960, 81.0], ["M7", 176.960, 102.6], ["M7", 187.760, 16.2], ["M7", 187.760, 37.8], ["M7", 187.760, 59.4],
  ["M7", 187.760, 81.0], ["M7", 187.760, 102.6], ["M7", 198.560, 16.2], ["M7", 198.560, 37.8], ["M7", 198.560, 59.4],
  ["M7", 198.560, 81.0], ["M7", 198.560, 102.6], ["M7", 209.360, 16.2], ["M7", 209.360, 37.8], ["M7", 209.360, 59.4],
  ["M7", 209.360, 81.0], ["M7", 209.360, 102.6], ["M7", 220.160, 16.2], ["M7", 220.160, 37.8], ["M7", 220.160, 59.4],
  ["M7", 220.160, 81.0], ["M7", 220.160, 102.6], ["M7", 230.960, 16.2], ["M7", 230.960, 37.8], ["M7", 230.960, 59.4],
  ["M7", 230.960, 81.0], ["M7", 230.960, 102.6], ["M7", 241.760, 16.2], ["M7", 241.760, 37.8], ["M7", 241.760, 59.4],
  ["M7", 241.760, 81.0], ["M7", 241.760, 102.6], ["M7", 252.560, 16.2], ["M7", 252.560, 37.8], ["M7", 252.560, 59.4],
  ["M7", 252.560, 81.0], ["M7", 252.560, 102.6], ["M7", 263.360, 16.2], ["M7", 263.360, 37.8], ["M7", 263.360, 59.4],
  ["M7", 263.360, 81.0], ["M7", 263.360, 102.6], ["M7", 274.160, 16.2], ["M7", 274.160, 37.8], ["M7", 274.160, 59.4],
  ["M7", 274.160, 81.0], ["M7", 274.160, 102.6], ["M7", 284.960, 16.2], ["M7", 284.960, 37.8], ["M7", 284.960, 59.4],
  ["M7", 284.960, 81.0], ["M7", 284.960, 102.6], ["M7", 295.760, 16.2], ["M7", 295.760, 37.8], ["M7", 295.760, 59.4],
  ["M7", 295.760, 81.0], ["M7", 295.760, 102.6], ["M7", 306.560, 16.2], ["M7", 306.560, 37.8], ["M7", 306.560, 59.4],
  ["M7", 306.560, 81.0], ["M7", 306.560, 102.6], ["M7", 317.360, 16.2], ["M7", 317.360, 37.8], ["M7", 317.360, 59.4],
  ["M7", 317.360, 81.0], ["M7", 317.360, 102.6], ["M7", 328.160, 16.2], ["M7", 328.160, 37.8], ["M7", 328.160, 59.4],
  ["M7", 328.160, 81.0], ["M7", 328.160, 102.6], ["M7", 338.960, 16.2], ["M7", 338.960, 37.8], ["M7", 338.960, 59.4],
  ["M7", 338.960, 81.0], ["M7", 338.960, 102.6], ["M7", 349.760, 16.2], ["M7", 349.760, 37.8], ["M7", 349.760, 59.4],
  ["M7", 349.760, 81.0], ["M7", 349.760, 102.6], ["M7", 360.560, 16.2], ["M7", 360.560, 37.8], ["M7", 360.560, 59.4],
  ["M7", 360.560, 81.0], ["M7", 360.560, 102.6], ["M7", 371.360, 16.2], ["M7", 371.360, 37.8], ["M7", 371.360, 59.4],
  ["M7", 371.360, 81.0], ["M7", 371.360, 102.6], ["M7", 382.160, 16.2], ["M7", 382.160, 37.8], ["M7", 382.160, 59.4],
  ["M7", 382.160, 81.0], ["M7", 382.160, 102.6], ["M7", 392.960, 16.2], ["M7", 392.960, 37.8], ["M7", 392.960, 59.4],
  ["M7", 392.960, 81.0], ["M7", 392.960, 102.6], ["M7", 403.760, 16.2], ["M7", 403.760, 37.8], ["M7", 403.760, 59.4],
  ["M7", 403.760, 81.0], ["M7", 403.760, 102.6], ["M7", 414.560, 16.2], ["M7", 414.560, 37.8], ["M7", 414.560, 59.4],
  ["M7", 414.560, 81.0], ["M7", 414.560, 102.6], ["M7", 417.623, 16.2], ["M7", 419.783, 16.2], ["M7", 421.943, 16.2],
  ["M7", 425.360, 16.2], ["M7", 425.360, 37.8], ["M7", 425.360, 59.4], ["M7", 425.360, 81.0], ["M7", 425.360, 102.6],
  ["M7", 436.160, 16.2], ["M7", 436.160, 37.8], ["M7", 436.160, 59.4], ["M7", 436.160, 81.0], ["M7", 436.160, 102.6],
  ["M7", 446.960, 16.2], ["M7", 446.960, 37.8], ["M7", 446.960, 59.4], ["M7", 446.960, 81.0], ["M7", 446.960, 102.6],
  ["M7", 457.760, 16.2], ["M7", 457.760, 37.8], ["M7", 457.760, 59.4], ["M7", 457.760, 81.0], ["M7", 457.760, 102.6],
]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# port drivers and loads, and budgets in scan shift, where the specification gives none
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "pl_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "register addresses are byte addresses whose bits [1:0] are ignored, and no register has a field above bit 23"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["gen_plane[*].u_ingress.u_context.ready", "gen_plane[*].u_ingress.u_fifo.read_gray", "gen_plane[*].u_ingress.u_fifo.write_gray", "u_cfg_port.acknowledge", "u_cfg_port.request"]
reason = "Gray-coded FIFO pointers, the ready flag and the register port's four-phase handshake, each through two flops"

# the stamp count's upper bits cross from fab_clk into core_clk to age the stamps
[[crossing]]
scheme = "synchroniser"
from = ["stamp_gray"]
reason = "Gray-coded upper bits of the stamp count, which change one bit every 32 fab_clk cycles, through two flops"

# the overrun level of each plane crosses from fab_clk into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["gen_plane[*].u_ingress.u_fifo.overrun"]
reason = "a level held for at least one fab_clk cycle (1000 ps), longer than a core_clk cycle, so a two-flop synchronizer sees it at one core edge at least"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset.release1", "u_mgmt_reset.release2", "u_mgmt_reset_core.release1", "u_mgmt_reset_core.release2"]
reason = "outside reset pin, asserted asynchronously and released through two flops in each domain"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset.release1", "u_fab_reset.release2", "u_fab_reset_core.release1", "u_fab_reset_core.release2"]
reason = "outside reset pin, asserted asynchronously and released through two flops in each domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release1", "u_core_reset.release2", "u_core_reset_fab.release1", "u_core_reset_fab.release2", "u_core_reset_mgmt.release1", "u_core_reset_mgmt.release2"]
reason = "outside reset pin, asserted asynchronously and released through two flops in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.access_data", "u_cfg_port.access_word", "u_cfg_port.access_write"]
reason = "held in the mgmt domain from the start of a request until its acknowledge, and read only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "held in the core domain while the acknowledge is high, and sampled only behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["gen_plane[*].u_ingress.u_fifo.gen_entry[*].word"]
reason = "FIFO entries, and the stamps that the stale scan tests, are read only behind the synchronized Gray write pointer, and stay unchanged until the read pointer passes them"
