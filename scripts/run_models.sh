#!/usr/bin/env bash
# Protocol models of the slice: build with rumur, run, and fail on any error or time-out
set -euo pipefail

cd "$(dirname "$0")/.."

mutation=none
if [[ $# -eq 2 && $1 == --mutation ]]; then
    mutation=$2
elif [[ $# -ne 0 ]]; then
    echo "usage: $0 [--mutation r1|r2|r8|generation|skip|forward|leaving]" >&2
    exit 2
fi

# mutation codes of each model, as in their MUTATION constants
declare -A messages_code=([none]=0 [r1]=1 [r2]=2 [r8]=3 [generation]=4 [skip]=5)
declare -A pipeline_code=([none]=0 [r1]=1 [r2]=2 [forward]=3 [leaving]=4)

if [[ -z ${messages_code[$mutation]:-} && -z ${pipeline_code[$mutation]:-} ]]; then
    echo "unknown mutation $mutation" >&2
    exit 2
fi

for tool in rumur gcc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool is not installed (rumur comes from the Debian package rumur)" >&2
        exit 1
    fi
done

threads=2
limit_seconds=300
out=build/murphi
mkdir -p "$out"

status=0

for model in messages pipeline; do
    if [[ $model == messages ]]; then
        code=${messages_code[$mutation]:-}
    else
        code=${pipeline_code[$mutation]:-}
    fi
    if [[ -z $code ]]; then
        echo "slice_$model: no $mutation variant"
        continue
    fi

    name=slice_${model}_$mutation
    sed "s/^  MUTATION: 0;/  MUTATION: $code;/" "model/murphi/slice_$model.m" > "$out/$name.m"
    if ! grep -q "^  MUTATION: $code;" "$out/$name.m"; then
        echo "FAIL: $name: MUTATION constant not found" >&2
        status=1
        continue
    fi

    rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m"
    gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    start=$SECONDS
    set +e
    timeout "$limit_seconds" "$out/$name" > "$out/$name.log" 2>&1
    verifier=$?
    set -e
    seconds=$((SECONDS - start))
    states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 || true)

    if [[ $verifier -eq 124 ]]; then
        echo "FAIL: $name: time-out after $limit_seconds s" >&2
        status=1
    elif [[ -z $states ]]; then
        echo "FAIL: $name: no result in $out/$name.log (exit $verifier)" >&2
        status=1
    elif [[ $mutation == none ]]; then
        if [[ $verifier -eq 0 ]] && grep -q "No error found" "$out/$name.log"; then
            echo "PASS: $name: $states in $seconds s"
        else
            echo "FAIL: $name: $(grep -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^\s*//')" >&2
            status=1
        fi
    else
        # a variant with a known bug must give a counterexample
        if [[ $verifier -ne 0 ]] && grep -q "error trace for the error" "$out/$name.log"; then
            echo "PASS: $name gives a counterexample in $seconds s: $(grep -A2 'error trace for the error' "$out/$name.log" | tail -1 | sed 's/^\s*//')"
            echo "      trace in $out/$name.log"
        else
            echo "FAIL: $name: no counterexample for the $mutation variant" >&2
            status=1
        fi
    fi
done

exit $status
