# ==============================================================================
# change_points4.toml    output mute on the dmttx4 layout
# ==============================================================================

description = "output mute: OUT_MUTE at 0x0006 bit 0, carried in the set and taken once a symbol"

# Nets of the routed release 1.3 layout at four points:
#   net2956   OR of reg_addr[15:8]         _030052_  OR of reg_addr[7:4]
#   net9      reg_addr[3]                  net3856   reg_addr[0]
#   net2949   reg_addr[2]                  net2948   reg_addr[1]
#   _055066_  inverted write strobe        _054989_  inverted read strobe
#   net25     reg_wdata[0]                 _028863_  register reset
#   _029417_  send strobe                  net549    inverted send strobe
#   _029047_  take strobe                  net1831   core reset
#   _028528_  gain_take[0]

# ------------------------------------------------------------------------------
# Address decode of 0x0006
# ------------------------------------------------------------------------------

[[gate]]
name     = "high_zero"
function = "nor2"
inputs   = { A = "net:net2956", B = "net:_030052_" }

[[gate]]
name     = "low_zero"
function = "nor2"
inputs   = { A = "net:net9", B = "net:net3856" }

[[gate]]
name     = "low_ones_n"
function = "nand2"
inputs   = { A = "net:net2949", B = "net:net2948" }

[[gate]]
name     = "zero_n"
function = "nand2"
inputs   = { A = "gate:high_zero", B = "gate:low_zero" }

[[gate]]
name     = "hit"
function = "nor2"
inputs   = { A = "gate:zero_n", B = "gate:low_ones_n" }

[[gate]]
name     = "write_strobe"
function = "inv"
inputs   = { A = "net:_055066_" }

[[gate]]
name     = "write"
function = "and2"
inputs   = { A = "gate:write_strobe", B = "gate:hit" }

# ------------------------------------------------------------------------------
# MUTE, reset 0 by the register reset
# ------------------------------------------------------------------------------

[[gate]]
name     = "mute"
function = "flop_register"
inputs   = { D = "gate:mute_next" }
register = "u_regs.out_mute$_DFFE_PP_"

[[gate]]
name     = "mute_keep"
function = "nor2"
inputs   = { A = "gate:write", B = "gate:mute" }

[[gate]]
name     = "mute_next_n"
function = "aoi21"
inputs   = { A1 = "gate:write", A2 = "net:net25", B = "gate:mute_keep" }

[[gate]]
name     = "mute_next"
function = "nor2"
inputs   = { A = "net:_028863_", B = "gate:mute_next_n" }

# A write of OUT_MUTE marks the set as changed
[[gate]]
name     = "dirty"
function = "or2"
inputs   = { A = "pin:u_regs.u_cfg_cross.send_dirty$_DFF_P_/D", B = "gate:write" }

[[connect]]
pin = "u_regs.u_cfg_cross.send_dirty$_DFF_P_/D"
to  = "gate:dirty"

# Read data bit 0
[[gate]]
name     = "read_mute"
function = "nor2"
inputs   = { A = "net:_054989_", B = "gate:mute" }

[[gate]]
name     = "read_hit"
function = "and2"
inputs   = { A = "gate:read_mute", B = "gate:hit" }

[[gate]]
name     = "read_data"
function = "or2"
inputs   = { A = "pin:u_regs.reg_rdata[0]$_SDFF_PP0_/D", B = "gate:read_hit" }

[[connect]]
pin = "u_regs.reg_rdata[0]$_SDFF_PP0_/D"
to  = "gate:read_data"

# ------------------------------------------------------------------------------
# Held copy in the set
# ------------------------------------------------------------------------------

[[gate]]
name     = "send_mute"
function = "flop_register"
inputs   = { D = "gate:send_next" }
register = "u_regs.u_cfg_cross.send_out_mute$_DFFE_PP_"

[[gate]]
name     = "send_next"
function = "aoi22"
inputs   = { A1 = "net:_029417_", A2 = "gate:mute", B1 = "net:net549", B2 = "gate:send_mute" }

# ------------------------------------------------------------------------------
# Core copy, reset 0 by the core reset
# ------------------------------------------------------------------------------

[[gate]]
name     = "core_mute"
function = "flop_core"
inputs   = { D = "gate:core_next" }
register = "u_regs.u_cfg_cross.cfg_out_mute$_DFFE_PP_"

[[gate]]
name     = "take_n"
function = "inv"
inputs   = { A = "net:_029047_" }

[[gate]]
name     = "core_next_n"
function = "ao22"
inputs   = { A1 = "net:_029047_", A2 = "gate:send_mute", B1 = "gate:take_n", B2 = "gate:core_mute" }

[[gate]]
name     = "core_next"
function = "nor2"
inputs   = { A = "net:net1831", B = "gate:core_next_n" }

# ------------------------------------------------------------------------------
# Output: the symbol's mute, taken with OUT_GAIN
# ------------------------------------------------------------------------------

[[gate]]
name     = "held"
function = "flop_core"
inputs   = { D = "gate:mute_now" }
register = "u_output.mute_held$_DFF_P_"

[[gate]]
name     = "mute_now_n"
function = "ao22"
inputs   = { A1 = "net:_028528_", A2 = "gate:core_mute", B1 = "pin:u_output.gain_take[0]$_DFF_P_/QN", B2 = "gate:held" }

[[gate]]
name     = "mute_now"
function = "inv"
inputs   = { A = "gate:mute_now_n" }

[[gate]]
name     = "valid_next"
function = "and2"
inputs   = { A = "pin:u_output.beat_valid[4]$_DFF_P_/D", B = "gate:mute_now_n" }

[[gate]]
name     = "first_next"
function = "and2"
inputs   = { A = "pin:u_output.beat_first[4]$_DFF_P_/D", B = "gate:mute_now_n" }

[[connect]]
pin = "u_output.beat_valid[4]$_DFF_P_/D"
to  = "gate:valid_next"

[[connect]]
pin = "u_output.beat_first[4]$_DFF_P_/D"
to  = "gate:first_next"
