#!/bin/sh
# Flat timing of mtp through every tile instance, in both modes at SS and FF.
# Usage: scripts/flat_timing.sh                        the sign-off runs' netlists and SPEF
#        scripts/flat_timing.sh -e TOP.odb TILE.odb    placement estimates from two placed databases,
#                                                      with results in build/flat/estimate
# FLAT_TOP and FLAT_TILE name the sign-off runs' folders (default build/signoff-runs/mtp.full
# and mtp_tile.full), FLAT_OUT the results' (default build/flat). Exits 0 only when every
# session passes on extracted parasitics, 2 when estimates meet every limit, and 1 otherwise.
set -eu
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/flat}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
top=${FLAT_TOP:-build/signoff-runs/mtp.full}
tile=${FLAT_TILE:-build/signoff-runs/mtp_tile.full}

# placement estimates
# Each level's netlist and estimated parasitics are written in the layout of
# a sign-off run, so the sessions read them exactly as they read the final
# ones. The estimate has no corner of its own: FF gets a copy of SS.
if [ "${1:-}" = "-e" ]; then
  if [ $# -ne 3 ]; then
    echo "usage: $0 [-e TOP.odb TILE.odb]" >&2
    exit 1
  fi
  out=$out/estimate
  top=$out/mtp
  tile=$out/mtp_tile
  mkdir -p "$out"
  cat > "$out/export.tcl" <<'EOF'
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach part {AO INVBUF OA SEQ SIMPLE} ending {211120.lib.gz 220122.lib.gz 211120.lib.gz 220123.lib 211120.lib.gz} {
    read_liberty $kit/asap7sc7p5t_${part}_${vt}_SS_nldm_$ending
  }
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x21 fakeregfile_128x64} {
  read_liberty $kit/$sram.lib
}
read_db $::env(EXPORT_ODB)

# Physical cells (taps, fill, decap) have no signal pin and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $::env(EXPORT_DIR)/layout $::env(EXPORT_DIR)/parasitics
write_verilog -remove_cells $physical $::env(EXPORT_DIR)/layout/final.v

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(MTP_ROOT)/flow/scripts/clock_wires.tcl
estimate_parasitics -placement -spef_file $::env(EXPORT_DIR)/parasitics/SS.spef
EOF
  for level in "mtp $2" "mtp_tile $3"; do
    set -- $level
    rm -rf "$out/$1"
    if ! EXPORT_ODB=$2 EXPORT_DIR=$out/$1 FLOW_HOME=$flow_home MTP_ROOT=$(pwd) \
      openroad -exit -no_init -no_splash -threads 2 "$out/export.tcl" > "$out/$1.log" 2>&1; then
      echo "flat_timing: exporting $2 failed (log in $out/$1.log)" >&2
      exit 1
    fi
    cp "$out/$1/parasitics/SS.spef" "$out/$1/parasitics/FF.spef"
    echo "placement estimate from $2" > "$out/$1/parasitics/estimate"
  done
fi

# sessions, two at a time
mkdir -p "$out"
rm -f "$out/summary.txt"
session() {
  rm -f "$out/$1_$2.txt" "$out/$1_$2.status"
  status=0
  FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_TOP=$top FLAT_TILE=$tile FLAT_OUT=$out FLOW_HOME=$flow_home \
    /usr/bin/time -f "%e %M" -o "$out/$1_$2.time" \
    sta -no_init -no_splash -exit flow/scripts/flat_timing.tcl > "$out/$1_$2.log" 2>&1 || status=$?
  echo $status > "$out/$1_$2.status"
}
for corner in SS FF; do
  session func $corner &
  session shift $corner &
  wait
done

# summary
figure() {
  awk -v key="$2" '$1 == key { print $2; found = 1 } END { if (!found) print "-" }' "$1"
}
overall=PASS
{
  echo "Flat timing of mtp: top $top, tile $tile"
  printf '%-6s %-6s %9s %11s %9s %11s %9s %10s %-9s %8s %7s\n' mode corner setup_wns setup_tns hold_wns hold_tns skew_clk skew_aclk verdict time_s mem_gb
  for corner in SS FF; do
    for mode in func shift; do
      run=${mode}_$corner
      seconds=$(tail -n 1 "$out/$run.time" | awk '{ print $1 }')
      memory=$(tail -n 1 "$out/$run.time" | awk '{ printf "%.1f", $2 / 1048576 }')
      if [ -f "$out/$run.txt" ]; then
        verdict=$(figure "$out/$run.txt" verdict)
        if [ "$verdict" = PASS ] && [ "$(cat "$out/$run.status")" != 0 ]; then
          verdict=ERROR
        fi
        printf '%-6s %-6s %9s %11s %9s %11s %9s %10s %-9s %8s %7s\n' $mode $corner \
          $(figure "$out/$run.txt" setup_wns_ps) $(figure "$out/$run.txt" setup_tns_ps) \
          $(figure "$out/$run.txt" hold_wns_ps) $(figure "$out/$run.txt" hold_tns_ps) \
          $(figure "$out/$run.txt" skew_clk_ps) $(figure "$out/$run.txt" skew_aclk_ps) $verdict $seconds $memory
        grep '^miss ' "$out/$run.txt" | sed "s/^miss /  $run: /" || true
      else
        verdict=ERROR
        printf '%-6s %-6s %s\n' $mode $corner "ERROR: no figures, exit $(cat "$out/$run.status"); $(grep -m1 -i 'error' "$out/$run.log" || tail -n 1 "$out/$run.log")"
      fi
      if [ "$verdict" = ESTIMATE ] && [ $overall = PASS ]; then
        overall=ESTIMATE
      elif [ "$verdict" != PASS ] && [ "$verdict" != ESTIMATE ]; then
        overall=FAIL
      fi
    done
  done
  case $overall in
    PASS) echo "flat timing: PASS" ;;
    ESTIMATE) echo "flat timing: ESTIMATE, every limit met on placement-estimated parasitics, which is no pass" ;;
    *) echo "flat timing: FAIL" ;;
  esac
} > "$out/summary.txt"
cat "$out/summary.txt"

case $overall in
  PASS) exit 0 ;;
  ESTIMATE) exit 2 ;;
  *) exit 1 ;;
esac
