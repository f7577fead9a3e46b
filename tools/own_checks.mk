# Tools of the project's own sign-off checks (scripts/signoff/checks.mk), and the names and
# messages of the place-and-route tool's hold repair that the hold buffer check reads.

# four-state simulation of the RTL top after reset, with our own driver
OWN_RESET_SIM := poppy sim --top reset_idle_tb --threads 1 --seed 1

# scan shift through a layout netlist, kit cell models without timing
OWN_SCAN_SIM := poppy sim --top scan_shift_tb --threads 1 -nospecify

# flat timing and the layout checks
OWN_STA      := sta -no_init -exit
OWN_OPENROAD := openroad -no_init -no_splash -exit

# The hold repair names its buffers hold<N> and counts them in its log.
OWN_HOLD_NAME_PATTERN := ^hold[0-9]+$$
OWN_HOLD_LOG_PATTERN  := Inserted ([0-9]+) hold buffers

# The 1 GHz grade's top also has delay cells on its pool outputs and data inputs, named
# pool_delay_<N> and input_delay_<N>, which its hook counts in the flow's log
# (flow/eba_top-1ghz/cts_repair.tcl).
OWN_HOLD_NAME_PATTERN_1GHZ := ^(?:hold[0-9]+|pool_delay_[0-9]+|input_delay_[0-9]+)\Z
OWN_HOLD_LOG_PATTERN_1GHZ  := (?:Inserted|Placed) ([0-9]+) (?:hold buffers|delay cells at pool outputs|delay cells at data inputs)
