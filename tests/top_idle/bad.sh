#!/bin/bash
# Top-level st_idle run on a top without the hold after rin beats
set -u
work=${1:?work folder}
shift
sources=${*:?RTL and memory models}
top=rtl/kinvara_lzc.sv
copy=$work/source/kinvara_lzc.sv
mkdir -p "$work/source"

# Take the beats of the last two cycles out of st_idle
grep -q '& ~(|rin_sent)' $top || { echo "top-idle-bad: FAIL, the term & ~(|rin_sent) is not in $top"; exit 1; }
sed 's/ & ~(|rin_sent)//' $top > "$copy"
if grep -q '~(|rin_sent)' "$copy" || [ "$(diff $top "$copy" | grep -c '^>')" -ne 1 ]; then
  echo "top-idle-bad: FAIL, the copy of $top did not lose exactly its one term"
  exit 1
fi
echo "top-idle-bad: st_idle in $copy:"
diff $top "$copy" | grep '^>'

# Run the bench on the copy, which must fail
bad_sources=$(for file in $sources; do [ "$file" = $top ] && echo "$copy" || echo "$file"; done)
bash tests/top_idle/run.sh "$work" $bad_sources
status=$?
log=$work/top_idle.log
[ -f "$log" ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "TOP-IDLE FAIL" ] || {
  echo "top-idle-bad: FAIL, the run on the copy did not finish with TOP-IDLE FAIL"
  exit 1
}
[ $status -ne 0 ] || { echo "top-idle-bad: FAIL, run.sh passed the copy"; exit 1; }

# Every packet that ends a configuration with a gap or a dictionary status beat must catch st_idle falling again
missed=""
for name in literal-gap4 fse-ll-gap1 fse-ml-gap2 dictionary index dictionary-gap3 index-gap5; do
  grep -q "^FAIL $name: .*st_idle fell again after it rose$" "$log" || missed="$missed $name"
done
if [ -n "$missed" ]; then
  echo "top-idle-bad: FAIL, these cases passed on the copy:$missed"
  exit 1
fi
echo "top-idle-bad: every gapped table, dictionary and index case failed on the copy as it must"
