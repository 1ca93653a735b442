#!/usr/bin/env bash
# Register port simulation with netlist delays, on the design and its earlier version
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:?usage: run_delays.sh BUILD_DIR}
mkdir -p "$work"

say() {
  echo "reg_port_delays: $1"
}

fail() {
  say "$1"
  say "FAIL"
  exit 1
}

# Writes one task that sets the input delay of every flip-flop whose
# instance name matches the pattern. A pattern that matches nothing fails,
# so a renamed register cannot leave its delay out unseen.
delay_task() {
  local netlist=$1 name=$2 pattern=$3 flops
  flops=$(grep -oE '^ *\\\$_DFF_[A-Z0-9]+_ +\\[^ ]+' "$netlist" | awk '{print $2}' | grep -E "$pattern")
  [ -n "$flops" ] || return 1
  echo "task $name(input real delay);"
  echo "  begin"
  for flop in $flops; do
    echo "    dut.$flop .input_delay = delay;"
  done
  echo "  end"
  echo "endtask"
  echo
}

# reg_ack pin delays of the ack pin sweep in ps, one a line
pin_delays_ps=(
  0      # no delay to the pin
  275.5  # rst_reg_n to the reg_ack pin at the slow corner, make signoff 14
  268.9  # clk_reg to the reg_ack pin at the slow corner, make signoff 15
)
pin_delays=$(IFS=,; echo "${pin_delays_ps[*]}")

# synthesize, compile and simulate one version of the port
run_version() {
  local version=$1 rtl=$2 dir=$work/$1
  mkdir -p "$dir"
  rm -f "$dir/sim.log"
  say "$version: synthesizing $rtl"
  PORT_RTL=$rtl PORT_NETLIST=$dir/reg_port.v PORT_STAT=$dir/stat.txt \
    yosys -q -l "$dir/yosys.log" -c tests/reg_port/synth.tcl > /dev/null 2>&1 \
    || { tail -n 20 "$dir/yosys.log"; return 2; }

  (
    delay_task "$dir/reg_port.v" set_state_delay '^\\port_state\[[0-9]+\]\$' || exit 1
    delay_task "$dir/reg_port.v" set_ack_delay '^\\(reg_ack|ack_held)\$' || exit 1
    delay_task "$dir/reg_port.v" set_data_delay '^\\reg_rdata\[[0-9]+\]\$' || exit 1
    delay_task "$dir/reg_port.v" set_crossing_delay '^\\u_(request|ack)_sync\.first\$' || exit 1
  ) > "$dir/delay_table.vh" || { say "$version: a delay class matches no flip-flop"; return 2; }
  say "$version: $(grep -c 'input_delay' "$dir/delay_table.vh") flip-flops with set delays, $(grep -c '\$_DFF_' "$dir/reg_port.v") in all"

  iverilog -g2012 -I "$dir" -s reg_port_delay_tb -o "$dir/sim.vvp" \
    tests/reg_port/generic_cells.v "$dir/reg_port.v" tests/reg_port/reg_port_delay_tb.sv > "$dir/compile.log" 2>&1 \
    || { tail -n 20 "$dir/compile.log"; return 2; }
  say "$version: simulating with reg_ack pin delays $pin_delays ps, log in $dir/sim.log"
  timeout 300 vvp -n "$dir/sim.vvp" "+pin_delays_ps=$pin_delays" > "$dir/sim.log" 2>&1
  local status=$?
  [ $status -eq 0 ] || { tail -n 5 "$dir/sim.log"; say "$version: vvp exited with $status"; return 2; }
  return 0
}

# The design must pass. Three earlier versions must fail, which shows that
# the checks can fail. a5813a9 hangs on a core reset, returns stale data
# after a short port reset and runs a repeated write twice. fd71ae9 can
# raise reg_ack with reg_rdata zero inside a port reset that meets the
# acknowledging edge. 49183fb drops reg_ack between edges at a port reset,
# so a master behind the pin delay sees an acknowledge that the port does
# not count, and a new identical write is taken for its repeat.
versions=(current a5813a9 fd71ae9 49183fb)
declare -A sources=(
  [current]=rtl/reg_port.sv
  [a5813a9]=tests/reg_port/reg_port_a5813a9.sv
  [fd71ae9]=tests/reg_port/reg_port_fd71ae9.sv
  [49183fb]=tests/reg_port/reg_port_49183fb.sv
)
declare -A jobs
for version in "${versions[@]}"; do
  run_version "$version" "${sources[$version]}" &
  jobs[$version]=$!
done
simulated=1
for version in "${versions[@]}"; do
  wait "${jobs[$version]}" || { say "$version: could not be simulated"; simulated=0; }
done

# summaries, and the first case of each kind that failed
for version in "${versions[@]}"; do
  log=$work/$version/sim.log
  [ -f "$log" ] || continue
  grep -E '^reg_port_delays: (core|port|ack edge|ack pin) reset(,| PASS| FAIL)' "$log" | sed "s/^reg_port_delays: /reg_port_delays: $version: /"
  for kind in 'rst_n ' 'port reset [0-9]' '(write|read), ' 'ack pin, '; do
    grep -m 1 -E "^reg_port_delays: $kind" "$log" | sed "s/^reg_port_delays: /reg_port_delays: $version: first failure: /"
  done
done
[ $simulated -eq 1 ] || fail "a version could not be simulated"

# every sweep must have finished in every version
for version in "${versions[@]}"; do
  for sweep in 'core reset' 'port reset' 'ack edge reset' 'ack pin reset'; do
    grep -q -E "^reg_port_delays: $sweep (PASS|FAIL)," "$work/$version/sim.log" \
      || fail "$version: no result of the $sweep sweep"
  done
done

# verdicts
for version in "${versions[@]}"; do
  verdict=$(grep -E '^DELAYS (PASS|FAIL)$' "$work/$version/sim.log" | tail -n 1)
  say "$version: ${verdict:-no verdict}"
  [ -n "$verdict" ] || fail "$version gave no verdict"
  [ "$version" = current ] || [ "$verdict" = "DELAYS FAIL" ] || fail "the design of $version was not caught"
done
grep -q '^DELAYS PASS$' "$work/current/sim.log" || fail "the current design fails"
grep -q '^reg_port_delays: core reset FAIL' "$work/a5813a9/sim.log" || fail "the core reset hang of a5813a9 was not caught"
grep -q '^reg_port_delays: port reset FAIL' "$work/a5813a9/sim.log" || fail "the stale read of a5813a9 was not caught"
grep -q '^reg_port_delays: ack edge reset FAIL' "$work/a5813a9/sim.log" || fail "the repeated write of a5813a9 was not caught"
grep -q '^reg_port_delays: ack edge reset FAIL' "$work/fd71ae9/sim.log" \
  || fail "the read acknowledged with zero inside a port reset of fd71ae9 was not caught"
grep -q -E '^reg_port_delays: ack pin reset, reg_ack pin \+275\.5 ps: [1-9][0-9]* of ' "$work/49183fb/sim.log" \
  || fail "the acknowledge of 49183fb lost behind a 275.5 ps pin delay was not caught"
say "PASS"
