# Inputs of the flat sessions, sourced by flat_timing, clock_tree and ir_drop_workloads

LIBRARY_DIR=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME

# Print the libraries of a corner
corner_libraries() {
  case $1 in
    slow) echo "$LIBRARY_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
            "$LIBRARY_DIR/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" \
            "$LIBRARY_DIR/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" ;;
    typ)  echo "$LIBRARY_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
            "$LIBRARY_DIR/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib" \
            "$LIBRARY_DIR/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib" ;;
    fast) echo "$LIBRARY_DIR/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" \
            "$LIBRARY_DIR/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" \
            "$LIBRARY_DIR/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" ;;
    *) return 1 ;;
  esac
}

# Find or write a level's netlist and parasitics
# SOURCE is the output folder of a sign-off run, with layout/final.v and
# parasitics/CORNER.spef, or a netlist with its SPEF beside it under the same
# name (the flow's 6_final.v and 6_final.spef), or a database. A database is
# exported here, with parasitics extracted at the nominal corner when it is
# routed and estimated from placement otherwise. Sets NETLIST, SPEF_slow,
# SPEF_typ, SPEF_fast and PARASITICS, or PROBLEM on a failure.
prepare_level() {
  local level=$1 source=$2 out=$3 corner file
  NETLIST=""
  SPEF_slow=""
  SPEF_typ=""
  SPEF_fast=""
  PARASITICS=""
  PROBLEM=""
  if [ -d "$source" ]; then
    NETLIST=$source/layout/final.v
    [ -f "$NETLIST" ] || { PROBLEM="$NETLIST does not exist"; return 1; }
    for corner in slow typ fast; do
      file=$(ls "$source"/parasitics/*"$corner"*.spef 2> /dev/null | head -1)
      [ -n "$file" ] || { PROBLEM="no $corner parasitics in $source/parasitics"; return 1; }
      printf -v "SPEF_$corner" '%s' "$file"
    done
    PARASITICS="sign-off extraction"
  elif [ -f "$source" ] && [ "${source##*.}" = v ]; then
    NETLIST=$source
    SPEF_slow=${source%.v}.spef
    SPEF_typ=$SPEF_slow
    SPEF_fast=$SPEF_slow
    [ -f "$SPEF_slow" ] || { PROBLEM="no $SPEF_slow beside $source"; return 1; }
    PARASITICS="the flow's extraction, one set for both corners"
  elif [ -f "$source" ] && [ "${source##*.}" = odb ]; then
    mkdir -p "$out/$level" || { PROBLEM="cannot create $out/$level"; return 1; }
    EXPORT_LIBS="$(corner_libraries slow)" EXPORT_DB=$source EXPORT_DIR=$out/$level \
      timeout 1800 openroad -no_splash -threads 1 -exit "$ROOT/scripts/flat_export.tcl" > "$out/$level/export.log" 2>&1
    local kind
    kind=$(awk '$1 == "EXPORTED" { print $3 }' "$out/$level/export.log")
    NETLIST=$out/$level/$level.v
    [ -n "$kind" ] && [ -f "$NETLIST" ] || { PROBLEM="export of $source failed, see $out/$level/export.log"; return 1; }
    SPEF_slow=$out/$level/$level.spef
    SPEF_typ=$SPEF_slow
    SPEF_fast=$SPEF_slow
    case $kind in
      extracted) PARASITICS="nominal extraction of the routed database, one set for both corners" ;;
      placement) PARASITICS="estimate from placement, one set for both corners" ;;
    esac
  else
    PROBLEM="$source is not a sign-off output folder, a netlist or a database"
    return 1
  fi
}
