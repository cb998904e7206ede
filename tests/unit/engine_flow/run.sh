#!/bin/sh
# Engine smoke test: run.sh NAME [gen.py options] -- [plusargs]
set -e
cd "$(dirname "$0")/../../.."

name=$1
shift
folder=build/unit_engine/case_$name
mkdir -p $folder

options=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    options="$options $1"
    shift
done
[ $# -gt 0 ] && shift

python3 tests/unit/engine_flow/gen.py --out $folder $options

if [ ! -x build/unit_engine/obj_flow/engine_flow ] || [ -n "$REBUILD" ]; then
    verilator --binary --timing -j 4 -Wno-fatal +1364-2005ext+v --top-module engine_flow_tb \
        --Mdir build/unit_engine/obj_flow -o engine_flow \
        tests/unit/engine_flow/engine_flow_tb.sv rtl/*.v rtl/models/*.v \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > build/unit_engine/flow_build.log
fi

build/unit_engine/obj_flow/engine_flow +dir=$folder "$@" | tee $folder/run.log | grep -v "^- "
grep -q "ENGINE PASS" $folder/run.log
