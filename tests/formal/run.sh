#!/bin/sh
# Proves that two mutants which the sign-off's mutants check leaves alive change no output, and
# runs each proof once more on free beats, where it must fail. Usage: tests/formal/run.sh [folder]

cd "$(dirname "$0")/../.." || exit 2
out=${1:-build/formal}
for tool in yosys sby; do
  command -v "$tool" > /dev/null || { echo "formal: $tool not found"; exit 2; }
done
mkdir -p "$out/src" || exit 2

# The formal front end reads no concurrent assertions, so the copies leave them out
for name in d2d_pkg d2d_lane_map d2d_descramble d2d_crc16 d2d_crc32 d2d_flit_asm d2d_replay_match \
    d2d_hist_ram d2d_matcher d2d_match_bank; do
  sed '/assert property/d' "rtl/$name.sv" > "$out/src/$name.sv" || exit 2
done
cp tests/formal/any_ram.sv tests/formal/match_framing.sv tests/formal/replay_history.sv "$out/src/" || exit 2

lane="d2d_pkg.sv d2d_lane_map.sv d2d_descramble.sv"
match_files="$lane d2d_matcher.sv d2d_match_bank.sv match_framing.sv"
replay_files="$lane d2d_crc16.sv d2d_crc32.sv d2d_flit_asm.sv d2d_replay_match.sv d2d_hist_ram.sv any_ram.sv replay_history.sv"

# job name, top, free beats (0 or 1), files, mode (prove, or cover to 40 cycles)
write_job() {
  {
    if [ "$5" = cover ]; then
      printf '[options]\nmode cover\ndepth 40\n\n[engines]\nsmtbmc yices\n\n[script]\n'
    else
      printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n'
    fi
    printf 'read_slang --top %s -G FREE_BEATS=%s %s\n' "$2" "$3" "$4"
    printf 'prep -top %s\nflatten\nsetundef -undriven -anyseq\nopt_clean\n\n[files]\n' "$2"
    for file in $4; do
      printf 'src/%s\n' "$file"
    done
  } > "$out/$1.sby"
}

# Each proof, the same on free beats, and the cover that shows the compared cycles are reached
write_job match_framing match_framing 0 "$match_files" prove
write_job match_framing_free match_framing 1 "$match_files" prove
write_job match_framing_reach match_framing 0 "$match_files" cover
write_job replay_history replay_history 0 "$replay_files" prove
write_job replay_history_free replay_history 1 "$replay_files" prove
write_job replay_history_reach replay_history 0 "$replay_files" cover

# job name, expected result
failed=0
while read -r job expected; do
  (cd "$out" && timeout 600 sby -f "$job.sby" > "$job.log" 2>&1)
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$job.log" | tail -1)
  # A failure counts only when it is the harness's own assertion
  if [ "$result" = FAIL ] && ! grep -q 'failed assertion .*\.same_' "$out/$job.log"; then
    result="FAIL on another assertion"
  fi
  if [ "$result" = PASS ] && grep -q 'mode cover' "$out/$job.sby" && ! grep -q 'reached cover statement' "$out/$job.log"; then
    result="PASS without the cover reached"
  fi
  if [ "$result" = "$expected" ]; then
    echo "formal $job: $result, as expected"
  else
    echo "formal $job: ${result:-no result}, expected $expected (log $out/$job.log)"
    failed=1
  fi
done <<JOBS
match_framing PASS
match_framing_free FAIL
match_framing_reach PASS
replay_history PASS
replay_history_free FAIL
replay_history_reach PASS
JOBS

exit $failed
