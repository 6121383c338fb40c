#!/bin/bash
# Scan shift simulation of every chain of the tile and the top
set -euo pipefail
cd "$(dirname "$0")/.."

# With --negative, one scan input in the middle of tile chain 0 is tied low in
# a copy of the tile netlist, and the run passes only if that chain fails.
negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
elif [ -n "${1:-}" ]; then
  echo "usage: $0 [--negative]" >&2
  exit 2
fi

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit models cannot be found"
export TMPDIR=/tmp
out=build/scan_shift
kit="$FLOW_HOME/platforms/asap7/verilog"
bench="$PWD/tests/scan/scan_shift_tb.v"
started=$SECONDS
mkdir -p "$out/models"

# Databases
# The final database is used when it is at least as new as the placed one.
database() {
  local results=$1
  if [ -f "$results/6_final.odb" ] && ! [ "$results/3_place.odb" -nt "$results/6_final.odb" ]; then
    echo "$results/6_final.odb"
  elif [ -f "$results/3_place.odb" ]; then
    echo "$results/3_place.odb"
  fi
}
tile_db=$(database build/tile/results)
top_db=$(database build/top/results)
[ -n "$tile_db" ] || fail "no placed tile database in build/tile/results"
[ "$negative" = 1 ] || [ -n "$top_db" ] || fail "no placed top database in build/top/results"

# Netlists and chains
# The query follows each chain from its scan_in port through buffers,
# inverters and scan inputs to a scan_out port, and through the tile
# instances of the top with the tile's own chain lengths. Every scan flop must
# sit on exactly one chain.
cat > "$out/chains.tcl" <<'EOF'
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
set block [ord::get_db_block]

array set block_chain {}
foreach {port length inverted} $::env(SCAN_BLOCK_CHAINS) {
  set block_chain($port) [list $length $inverted]
}

proc successors {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $iterm $inversions]
    } elseif {[$master isBlock] && [string match {scan_in*} $pin]} {
      lappend found [list block $iterm $inversions]
    } elseif {[regexp {^(BUF|INV)} [$master getName] kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[successors $output [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set chained 0
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  set stages 0
  set inversions 0
  set flops {}
  array unset visited
  while 1 {
    if {$net eq "NULL"} {
      puts "error $port: open net after $stages stages"
      exit 1
    }
    if {[info exists visited($net)]} {
      puts "error $port: the chain closes on itself at net [$net getName]"
      exit 1
    }
    set visited($net) 1
    set next [successors $net 0]
    if {[llength $next] != 1} {
      puts "error $port: [llength $next] successors of net [$net getName] after $stages stages"
      exit 1
    }
    lassign [lindex $next 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} break
    set inst [$object getInst]
    if {$kind eq "flop"} {
      lappend flops [list [$inst getName] [[$object getNet] getName]]
      incr stages
      incr inversions
      set net [[$inst findITerm QN] getNet]
    } else {
      set block_out [string map {scan_in scan_out} [[$object getMTerm] getName]]
      lassign $block_chain($block_out) length inverted
      incr stages $length
      incr inversions $inverted
      set net [[$inst findITerm $block_out] getNet]
    }
  }
  set index [string trim [string range $port 7 end] {[]}]
  puts "chain $index $stages [expr {$inversions % 2}] [$object getName]"
  incr chained [llength $flops]

  # The middle flop, for the negative test
  set position [expr {[llength $flops] / 2}]
  lassign [lindex $flops $position] name input
  puts "middle $index [expr {$position + 1}] [string map {\\ {}} $input] [string map {\\ {}} $name]"
}

set scan_flops [llength [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? 1 : [continue]}
}]]
puts "flops $scan_flops $chained"
EOF

query() {
  local name=$1 db=$2 block_chains=$3
  echo "Netlist and chains of the $name from $db"
  if ! SCAN_DB="$db" SCAN_NETLIST="$out/$name.v" SCAN_BLOCK_CHAINS="$block_chains" \
      openroad -no_splash -no_init -threads 1 -exit "$out/chains.tcl" > "$out/${name}_chains.log" 2>&1; then
    cat "$out/${name}_chains.log"
    fail "the chain query of the $name failed"
  fi
  if grep -q '^error' "$out/${name}_chains.log"; then
    grep '^error' "$out/${name}_chains.log"
    fail "a chain of the $name is broken in the database"
  fi
  read -r _ scan_flops chained < <(grep '^flops' "$out/${name}_chains.log") \
    || fail "the chain query of the $name gave no flop count"
  if [ "$scan_flops" != "$chained" ]; then
    fail "$((scan_flops - chained)) of $scan_flops scan flops of the $name are on no chain"
  fi
}

# Chain lengths as plusargs, with the expected chain count and end ports
plusargs() {
  local name=$1 count=$2
  chain_args=()
  for ((i = 0; i < count; i++)); do
    read -r _ _ length inverted end < <(grep "^chain $i " "$out/${name}_chains.log") \
      || fail "the query found no chain $i in the $name"
    [ "$end" = "scan_out[$i]" ] || fail "chain $i of the $name ends at $end"
    chain_args+=("+length$i=$length" "+inverted$i=$inverted")
  done
}

query tile "$tile_db" ""
plusargs tile 2
tile_args="${chain_args[*]}"
tile_chains=$(awk '$1 == "chain" {printf "scan_out[%s] %s %s ", $2, $3, $4}' "$out/tile_chains.log")
if [ "$negative" = 0 ]; then
  query top "$top_db" "$tile_chains"
  plusargs top 9
  top_args="${chain_args[*]}"
fi

# Cell models
# Run-time copies of the kit models with the timing blocks removed. The
# delayed_ nets, which only the timing blocks drive, are tied to their pins.
# The kit has RVT models only, so the LVT and SLVT copies rename the modules.
models="$out/models"
for file in "$kit"/stdcell/asap7sc7p5t_*_RVT_*.v; do
  perl -0pe '
    s/^\s*\/\/ Timing\b(?:(?!endmodule).)*?^\s*endspecify\b//gms;
    s/^\s*specify\b.*?^\s*endspecify\b//gms;
    s/^(\s*)wire (delayed_[A-Za-z]+(?:,\s*delayed_[A-Za-z]+)*);/join("\n", map {"$1wire $_ = " . substr($_, 8) . ";"} split(m{,\s*}, $2))/gme;
  ' "$file"
done > "$models/cells_R.v"

# The flops are replaced by edge-triggered blocks with the function of the kit
# cell. Verilator evaluates the kit tables outside its clock scheduling, so a
# flop behind a clock gate would see its neighbour's new output and the
# stream would skip stages.
perl -0pi -e '
  s{^module (SDFHx\d_ASAP7_75t_R) \(QN, D, SE, SI, CLK\);.*?^endmodule}{module $1 (QN, D, SE, SI, CLK);\n\toutput reg QN;\n\tinput D, SE, SI, CLK;\n\talways \@(posedge CLK) QN <= SE ? !SI : !D;\nendmodule}gms;
  s{^module (DFFHQNx\d_ASAP7_75t_R) \(QN, D, CLK\);.*?^endmodule}{module $1 (QN, D, CLK);\n\toutput reg QN;\n\tinput D, CLK;\n\talways \@(posedge CLK) QN <= !D;\nendmodule}gms;
' "$models/cells_R.v"
[ "$(grep -c 'always @(posedge CLK) QN <=' "$models/cells_R.v")" = 7 ] \
  || fail "the flop models could not be prepared"
grep -q 'specify' "$models/cells_R.v" && fail "the cell models still hold timing blocks"

cat "$kit/stdcell/empty.v" >> "$models/cells_R.v"
for flavour in L SL; do
  sed -E "s/^(module \w+)_ASAP7_75t_R\b/\1_ASAP7_75t_$flavour/" "$models/cells_R.v" > "$models/cells_$flavour.v"
done

# SRAM models, whose contents do not matter for shifting
for macro in fakeram7_256x32 fakeram_256x64 fakeram_256x128; do
  sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit/$macro.v" > "$models/$macro.v"
done

# Negative copy of the tile netlist
tile_netlist="$out/tile.v"
if [ "$negative" = 1 ]; then
  read -r _ _ position input flop < <(grep '^middle 0 ' "$out/tile_chains.log") \
    || fail "the query found no middle flop on tile chain 0"

  # The netlist escapes a name that is not a plain identifier, and sed needs
  # the escaped form with its own special characters quoted.
  written="$input"
  if ! [[ "$input" =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]]; then
    written="\\$input "
  fi
  pattern=$(printf '%s' "$written" | sed 's/[][\.*^$/]/\\&/g')
  tile_netlist="$out/tile_negative.v"
  sed "s/\.SI($pattern)/.SI(1'b0)/" "$out/tile.v" > "$tile_netlist"
  [ "$(diff "$out/tile.v" "$tile_netlist" | grep -c '^>')" = 1 ] \
    || fail "the negative copy does not differ in exactly one connection"
  echo "Negative test: scan input of $flop (stage $position of chain 0, net $input) tied low in $tile_netlist"
fi

# Simulation
# Verilator, because Icarus needs about an hour for the top with its eight
# tiles. The runs start with random flop contents and a fixed seed.
simulate() {
  local name=$1 jobs=$2 define=$3 args=$4
  shift 4
  local dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
      $define --top-module scan_shift_tb -j "$jobs" --Mdir "$dir/obj" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
      "$bench" "$@" "$models"/cells_*.v > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "$name: the simulation did not build" > "$dir/run.log"
    return 1
  fi
  "$dir/obj/Vscan_shift_tb" +verilator+seed+7 +verilator+rand+reset+2 $args > "$dir/run.log" 2>&1
}

status=0
if [ "$negative" = 1 ]; then
  echo "Simulating the negative tile copy"
  simulate tile_negative 4 "" "$tile_args" "$tile_netlist" || status=$?
  logs=(tile_negative)
else
  echo "Simulating the tile and the top"
  simulate tile 1 "" "$tile_args" "$tile_netlist" &
  tile_job=$!
  simulate top 3 -DSCAN_TOP "$top_args" "$out/top.v" "$tile_netlist" "$models"/fakeram*.v || status=$?
  wait "$tile_job" || status=$?
  logs=(tile top)
fi

# Results
for name in "${logs[@]}"; do
  echo "== $name"
  grep -E '^(shifting|chain|SCAN|%Error)' "$out/$name/run.log" || cat "$out/$name/run.log"
done
elapsed="$((SECONDS - started)) s"

if [ "$negative" = 1 ]; then
  log="$out/tile_negative/run.log"
  if grep -q '^chain 0: .*: FAIL$' "$log" && grep -q '^chain 1: .*: PASS$' "$log" \
      && grep -q '^SCAN FAIL: 1 of 2 chains$' "$log"; then
    echo "SCAN PASS: negative test, tile chain 0 fails with one scan input tied low ($elapsed)"
    exit 0
  fi
  echo "SCAN FAIL: negative test, the tied scan input was not caught as expected ($elapsed)"
  exit 1
fi

if [ "$status" = 0 ] && grep -q '^SCAN PASS: 2 chains$' "$out/tile/run.log" \
    && grep -q '^SCAN PASS: 9 chains$' "$out/top/run.log"; then
  echo "SCAN PASS: 2 tile chains and 9 top chains ($elapsed)"
  exit 0
fi
echo "SCAN FAIL: see $out/tile/run.log and $out/top/run.log ($elapsed)"
exit 1
