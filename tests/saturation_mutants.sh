#!/usr/bin/env bash
set -euo pipefail

if [ -z "${BENCH_BUILD:-}" ]; then
    echo "MUTANTS FAIL: BENCH_BUILD is empty, it must hold the bench's build command"
    exit 1
fi

# INPUTS
SOURCE=${MUTANT_SOURCE:-build/mutants/source}
CASES=${MUTANT_CASES:-tests/cases/saturation_mutants}
SCRATCH=${MUTANT_SCRATCH:-build/mutants/runs}
JOBS=${MUTANT_JOBS:-3}

if [ ! -d "$SOURCE/rtl" ] || [ ! -d "$SOURCE/tb" ]; then
    echo "MUTANTS FAIL: no sources in $SOURCE (make saturation-mutants stages them)"
    exit 1
fi
shopt -s nullglob
export LC_ALL=C
patches=("$CASES"/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
    echo "MUTANTS FAIL: no mutant patches in $CASES"
    exit 1
fi

# ONE MUTANT
# The verdict file holds KILLED, SURVIVED or an error, and nothing else counts as killed.
run_mutant() {
    local name=$1
    local folder=$SCRATCH/$name
    local copy=$folder/source
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r "$SOURCE" "$copy"

    if ! patch -p1 --batch --forward -d "$copy" < "$CASES/$name.patch" > "$folder/patch.log" 2>&1; then
        echo "ERROR $name: the patch does not apply (see $folder/patch.log)" > "$folder/verdict"
        return
    fi

    local sources=("$copy"/rtl/*_pkg.sv)
    local file
    for file in "$copy"/rtl/*.sv; do
        [[ $file == *_pkg.sv ]] || sources+=("$file")
    done
    sources+=(tests/models/fakeregfile_128x64.sv "$copy"/tb/*_pkg.sv)
    for file in "$copy"/tb/*.sv; do
        [[ $file == *_pkg.sv ]] || sources+=("$file")
    done
    if ! $BENCH_BUILD -Mdir "$folder/obj" -o ../dedup_tb "${sources[@]}" > "$folder/build.log" 2>&1; then
        echo "ERROR $name: the bench does not build (see $folder/build.log)" > "$folder/verdict"
        return
    fi

    # A run has about a minute to go, so ten minutes mean it hangs.
    timeout 600 "$folder/dedup_tb" +test=saturation +period_ns=0.6779 > "$folder/run.log" 2>&1 || true
    if grep -q '^BENCH FAIL' "$folder/run.log"; then
        echo "KILLED $name" > "$folder/verdict"
    elif grep -qx 'BENCH PASS' "$folder/run.log"; then
        echo "SURVIVED $name" > "$folder/verdict"
    else
        echo "ERROR $name: the run ended without a verdict (see $folder/run.log)" > "$folder/verdict"
    fi
}

# ALL MUTANTS
names=()
for patch_file in "${patches[@]}"; do
    names+=("$(basename "$patch_file" .patch)")
done
mkdir -p "$SCRATCH"
running=0
for name in "${names[@]}"; do
    if [ "$running" -ge "$JOBS" ]; then
        wait -n || true
        running=$((running - 1))
    fi
    run_mutant "$name" &
    running=$((running + 1))
done
wait

# VERDICT
killed=0
survived=()
errors=()
for name in "${names[@]}"; do
    verdict=$(cat "$SCRATCH/$name/verdict" 2>/dev/null || echo "ERROR $name: no verdict written")
    echo "$verdict"
    case $verdict in
        "KILLED $name") killed=$((killed + 1)) ;;
        "SURVIVED $name") survived+=("$name") ;;
        *) errors+=("$name") ;;
    esac
done
if [ ${#survived[@]} -eq 0 ] && [ ${#errors[@]} -eq 0 ]; then
    echo "MUTANTS PASS $killed of ${#names[@]} killed"
    exit 0
fi
echo "MUTANTS FAIL $killed of ${#names[@]} killed, survived: ${survived[*]:-none}, not run: ${errors[*]:-none}"
exit 1
