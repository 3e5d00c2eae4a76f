#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
out=
release=8e6b349
patch_file=
boxes=()
box_names=()
reset_lines=
race_lines=
clocks=()
while getopts r:o:c:p:b:R:k:H option; do
  case $option in
    p) patch_file=$(cd "$(dirname "$OPTARG")" && pwd)/$(basename "$OPTARG") ;;
    k) clocks+=("$OPTARG") ;;
    H) race_lines="race: hold" ;;
    R) reset_lines="reset: {${OPTARG%%=*}: ${OPTARG#*=}}"$'\n'"reset_cycles: 1" ;;
    b) boxes+=(--blackbox "$OPTARG"); box_names+=("$OPTARG") ;;
    r) rtl_dir=$(cd "$OPTARG" && pwd) ;;
    o) out=$OPTARG ;;
    c) release=$OPTARG ;;
    *) exit 4 ;;
  esac
done
shift $((OPTIND - 1))
[ ${#clocks[@]} -gt 0 ] || clocks=(clk)
if [ $# -lt 1 ]; then
  echo "usage: $0 [-r RTL_DIR] [-o OUT_DIR] [-c COMMIT] [-p PATCH] [-b BOX_MODULE].. [-R RESET=LEVEL] [-H] [-k CLOCK].. MODULE [PARAMETER=VALUE..]"
  exit 4
fi
module=$1
shift
parameters=()
label=$module
for assignment in "$@"; do
  parameters+=(-G "$assignment")
  label=${label}_${assignment//=/}
done
out=${out:-$root/build/equivalence_unit/$label}
cpus=${CPUS:-$(taskset -cp $$ | sed 's/.*: //')}
pin="taskset -c $cpus"

# libraries, as the layout flow reads them
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
cell_dir=${STDCELL_LIB_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib}
libs=("$cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib")
for sram in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  view=$FLOW_HOME/platforms/ihp-sg13g2/lib/${sram}_slow_1p08V_125C.lib
  [ -f "$view" ] || view=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  libs+=("$view")
done
lib_flags=()
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || { echo "unit equivalence: missing library $lib"; exit 4; }
  lib_flags+=(--lib "$lib")
done

rm -rf "$out"
mkdir -p "$out/release/rtl" "$out/synthesis" "$out/netlist" "$out/reference"
out=$(cd "$out" && pwd -P)

# the release's sources
release_files=()
for file in $(git -C "$root" show "$release:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'); do
  git -C "$root" show "$release:$file" > "$out/release/$file"
  release_files+=("$out/release/$file")
done

# later changes to the release's sources, every hunk applied exactly
if [ -n "$patch_file" ]; then
  patch --fuzz=0 -s -p1 -d "$out/release" < "$patch_file" ||
    { echo "unit equivalence: $patch_file does not apply to release $release"; exit 4; }
fi

# the current sources, from RTL_DIR where one is given
current_files=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
  current_files+=("$rtl_dir/${file#rtl/}")
done

# release netlist
$pin gatesyn --top "$module" "${parameters[@]}" "${boxes[@]}" "${lib_flags[@]}" --threads 2 --same-polarity --registers keep \
  --dont-use 'sg13g2_sdf*' --dont-use sg13g2_lgcp_1 --dont-use 'sg13g2_dl*' --dont-use sg13g2_sighold \
  --stages "$out/stages" -o "$out/synthesis/$module.v" "${release_files[@]}" > "$out/synthesis/synth.log" 2>&1 ||
  { tail -20 "$out/synthesis/synth.log"; echo "unit equivalence: synthesis of the release failed"; exit 4; }

# Black boxes are compared at their pins alone, and the checker refuses parameters on an
# instance, so they leave the netlist's copy.
cp "$out/synthesis/$module.v" "$out/netlist/$module.v"
for box in "${box_names[@]}"; do
  sed -i -E "s/^(\s*$box) #\(.*\) /\1 /" "$out/netlist/$module.v"
  if grep -qE "^\s*$box #" "$out/netlist/$module.v"; then
    echo "unit equivalence: parameters of $box left in the netlist"
    exit 4
  fi
done

# reference of the current sources
$pin gatesyn ref --top "$module" "${parameters[@]}" "${boxes[@]}" "${lib_flags[@]}" --findings "$out/reference/findings.txt" \
  -o "$out/reference/$module.v" "${current_files[@]}" > "$out/reference/ref.log" 2>&1 ||
  { tail -20 "$out/reference/ref.log"; echo "unit equivalence: reference failed"; exit 4; }

# job
# eqcheck refuses inputs in its working folder, so they lie one folder below it. A unit on a second
# clock has its crossings unchecked, as in the check of the whole netlist.
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
clock_lines="clock: [${clock_list%, }]"
if [ ${#clocks[@]} -gt 1 ]; then
  clock_lines+=$'\n'"control_rule: off"
fi
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['reference/$module.v', 'reference/$module.v.boxes']
  - ['netlist/$module.v', 'reference/$module.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${lib_list%, }]
mode: replace
${reset_lines}
${race_lines}
golden_x: free
coarse_cells: true
${clock_lines}
constants: {scan_en: 0}
hints: ['stages']
budget_wall_s: ${UNIT_EQUIV_WALL_S:-900}
report_json: 'report.json'
log_file: 'equivalence.log'
EOF
sed -i '/^$/d' "$out/job.yaml"

status=0
(cd "$out" && $pin eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
tail -5 "$out/eqcheck.out"
if [ "$status" -ne 0 ]; then
  echo "unit equivalence: $label FAIL (eqcheck exit $status, $out)"
  exit 1
fi
echo "unit equivalence: $label pass against release $release${patch_file:+ with $(basename "$patch_file")}"
