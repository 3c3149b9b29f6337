# Read-back of the views

tools=$(dirname "$0")
passed=0
failed=0

# Run one read-back and count its verdict lines
# A read-back that stops without a verdict line counts as failed.
run() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    grep -v -e '^Warning: /opt' -e '^ *$' "$log"
    local good=$(grep -c ': PASS$' "$log")
    local bad=$(grep -c ': FAIL$' "$log")
    passed=$((passed + good))
    failed=$((failed + bad))
    if [ $status -ne 0 ] && [ $bad -eq 0 ]; then
        echo "views: $* stopped with status $status, see $log"
        failed=$((failed + 1))
    fi
}

for level in fec_channel clarion_fec; do
    folder=$VIEW_DIR/$level
    mkdir -p "$folder/check"
    echo "views $level: reading back $folder"

    # Check the abstract against the streamed layout
    lef=$folder/$level.lef
    if [ "$VIEWS_BREAK" = 1 ] && [ $level = fec_channel ]; then
        mkdir -p "$folder/check/broken"
        sed '/^  PIN scan_out$/,/^  END scan_out$/d' "$lef" > "$folder/check/broken/$level.lef"
        lef=$folder/check/broken/$level.lef
        echo "views $level: VIEWS_BREAK=1 reads $lef without the pin scan_out"
    fi
    final=$CHANNEL_FINAL/6_final.gds
    [ $level = clarion_fec ] && final=$CHIP_FINAL/clarion_fec.gds
    run "$folder/check/lef_gds.log" "$PYTHON_EXE" "$tools/lef_gds.py" $level "$lef" "$folder/$level.gds" "$final" \
        "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"

    # Check the netlist, timing views and parasitics of each corner
    for corner in slow typ fast; do
        run "$folder/check/corner_$corner.log" env VIEW_LEVEL=$level VIEW_CORNER=$corner \
            sta -no_splash -exit "$tools/check_corner.tcl"
    done

    # Check the constraints of each mode
    for mode in func shift; do
        run "$folder/check/mode_$mode.log" env VIEW_LEVEL=$level VIEW_MODE=$mode \
            sta -no_splash -exit "$tools/check_sdc.tcl"
    done
done

echo "views: $passed passed, $failed failed"
[ $failed -eq 0 ]
