#!/bin/sh
# Engine smoke test: run.sh NAME [gen.py options] -- [plusargs], built under $ENGINE_BUILD (build/unit_engine)
set -e
cd "$(dirname "$0")/../../.."

build=${ENGINE_BUILD:-build/unit_engine}
name=$1
shift
folder=$build/case_$name
mkdir -p $folder

options=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    options="$options $1"
    shift
done
[ $# -gt 0 ] && shift

python3 tests/unit/engine_flow/gen.py --out $folder $options

# Rebuild when asked or when a source is newer than the binary
binary=$build/obj_flow/engine_flow
if [ ! -x $binary ] || [ -n "$REBUILD" ] || [ -n "$(find rtl tests/unit/engine_flow -newer $binary -name '*.v' -o -newer $binary -name '*.sv')" ]; then
    verilator --binary --timing -j 4 -Wno-fatal +1364-2005ext+v --top-module engine_flow_tb \
        --Mdir $build/obj_flow -o engine_flow \
        tests/unit/engine_flow/engine_flow_tb.sv rtl/*.v rtl/models/*.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $build/flow_build.log
fi

$binary +dir=$folder "$@" | tee $folder/run.log | grep -v "^- "
grep -q "ENGINE PASS" $folder/run.log
