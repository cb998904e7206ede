#!/bin/sh
# Every engine smoke case of cases.txt; exits 1 if any fails
cd "$(dirname "$0")"

failed=""
count=0
while read -r name options; do
    case "$name" in
        ""|"#"*) continue ;;
    esac
    count=$((count + 1))
    if ./run.sh $name $options < /dev/null > /dev/null 2>&1; then
        echo "$name: pass"
    else
        echo "$name: FAIL"
        failed="$failed $name"
    fi
done < cases.txt

if [ $count -eq 0 ] || [ -n "$failed" ]; then
    echo "engine cases failed:${failed:- none run}"
    exit 1
fi
echo "engine cases: all $count pass"
