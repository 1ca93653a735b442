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
  say "$version: simulating, log in $dir/sim.log"
  timeout 300 vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  local status=$?
  [ $status -eq 0 ] || { tail -n 5 "$dir/sim.log"; say "$version: vvp exited with $status"; return 2; }
  return 0
}

# The design must pass. Two earlier versions must fail, which shows that
# the checks can fail: the oldest hangs on a core reset and returns stale
# data after a short port reset, and the next raises reg_ack inside a port
# reset that meets the acknowledging edge, so a repeated write runs twice.
run_version current rtl/reg_port.sv &
current=$!
run_version earlier tests/reg_port/reg_port_a5813a9.sv &
earlier=$!
run_version before tests/reg_port/reg_port_fd71ae9.sv &
before=$!
wait $current
current_status=$?
wait $earlier
earlier_status=$?
wait $before
before_status=$?

# summaries, and the first case of each kind that failed
for version in current earlier before; do
  log=$work/$version/sim.log
  [ -f "$log" ] || continue
  grep -E '^reg_port_delays: (core|port|ack edge) reset(,| PASS| FAIL)' "$log" | sed "s/^reg_port_delays: /reg_port_delays: $version: /"
  grep -m 1 -E '^reg_port_delays: rst_n ' "$log" | sed "s/^reg_port_delays: /reg_port_delays: $version: first failure: /"
  grep -m 1 -E '^reg_port_delays: port reset [0-9]' "$log" | sed "s/^reg_port_delays: /reg_port_delays: $version: first failure: /"
  grep -m 1 -E '^reg_port_delays: (write|read), ' "$log" | sed "s/^reg_port_delays: /reg_port_delays: $version: first failure: /"
done
[ $current_status -eq 0 ] || fail "current design could not be simulated"
[ $earlier_status -eq 0 ] || fail "earlier design could not be simulated"
[ $before_status -eq 0 ] || fail "design of fd71ae9 could not be simulated"

current_verdict=$(grep -E '^DELAYS (PASS|FAIL)$' "$work/current/sim.log" | tail -n 1)
earlier_verdict=$(grep -E '^DELAYS (PASS|FAIL)$' "$work/earlier/sim.log" | tail -n 1)
before_verdict=$(grep -E '^DELAYS (PASS|FAIL)$' "$work/before/sim.log" | tail -n 1)
say "current design: ${current_verdict:-no verdict}"
say "earlier design: ${earlier_verdict:-no verdict}, expected DELAYS FAIL"
say "design of fd71ae9: ${before_verdict:-no verdict}, expected DELAYS FAIL"
[ "$current_verdict" = "DELAYS PASS" ] || fail "the current design fails"
[ "$earlier_verdict" = "DELAYS FAIL" ] || fail "the earlier design was not caught"
[ "$before_verdict" = "DELAYS FAIL" ] || fail "the design of fd71ae9 was not caught"
grep -q '^reg_port_delays: core reset FAIL' "$work/earlier/sim.log" || fail "the earlier design's core reset hang was not caught"
grep -q '^reg_port_delays: port reset FAIL' "$work/earlier/sim.log" || fail "the earlier design's stale read was not caught"
grep -q '^reg_port_delays: ack edge reset FAIL' "$work/before/sim.log" || fail "the design of fd71ae9's acknowledge inside a port reset was not caught"
say "PASS"
