#!/usr/bin/env bash
# The drop maps must pass on the sign-off runs and fail on a copy whose drop is raised past 3% at 1.25x.
# IR_RUNS="folders" IR_ARGS="--share LEVEL=PCT" scripts/test_ir_maps.sh
set -euo pipefail
cd "$(dirname "$0")/.."

runs=${IR_RUNS:-"build/signoff/cws_partition build/signoff/cws_top"}
args=${IR_ARGS:-}
out=build/power_scripts/test_ir_maps
rm -rf $out
mkdir -p $out

# clean runs, and a map per rail and level
if ! python3 scripts/ir_maps.py $runs --out $out/maps $args > $out/clean.log; then
  echo "FAIL  ir_maps fails on the runs themselves, see $out/clean.log"
  exit 1
fi
for picture in $(sed -n 's/^info .*; \(.*\.png\)$/\1/p' $out/clean.log); do
  if ! head -c 8 "$picture" | cmp -s - <(printf '\x89PNG\r\n\x1a\n'); then
    echo "FAIL  $picture is not a PNG"
    exit 1
  fi
done
maps=$(ls $out/maps/*.png | wc -l)
if [ "$maps" -lt 2 ]; then
  echo "FAIL  only $maps maps written"
  exit 1
fi

# first run with every drop raised so that its worst lands at 3.3% at 1.25x
first=${runs%% *}
bad=$out/raised
mkdir -p $bad/placement $bad/power $bad/ir
cp $first/report.json $bad/
cp $first/placement/survey.tsv $bad/placement/
cp $first/power/instances.tsv $bad/power/
cp $first/ir/*.tcl $first/ir/*.log $bad/ir/
python3 - "$first" "$bad/ir" <<'PYTHON'
import csv, pathlib, re, sys
source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
with open(source / "power/instances.tsv") as stream:
    loads = {row["instance"].replace("\\", "") for row in csv.DictReader(stream, delimiter="\t") if float(row["total_w"]) > 0}
for path in (source / "ir").glob("*.voltage.csv"):
    nominal = float(re.search(r'volts "([\d.]+)"', (source / "ir" / path.name.replace(".voltage.csv", ".tcl")).read_text())[1])
    log = (source / "ir" / path.name.replace(".voltage.csv", ".log")).read_text()
    supply = float(re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)[1])
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    worst = max(abs(float(row["Voltage"]) - supply) for row in rows if row["Instance"].replace("\\", "") in loads)
    factor = 0.033 * nominal / 1.25 / worst
    with open(target / path.name, "w", newline="") as out:
        writer = csv.DictWriter(out, rows[0].keys())
        writer.writeheader()
        for row in rows:
            row["Voltage"] = f"{supply + factor * (float(row['Voltage']) - supply):.6f}"
            writer.writerow(row)
PYTHON
if python3 scripts/ir_maps.py $bad --out $out/raised_maps $args > $out/raised.log; then
  echo "FAIL  ir_maps passed drops raised past 3%, see $out/raised.log"
  exit 1
fi
if ! grep -q "^FAIL ir_maps: .*over 3% at 1.25 times peak load" $out/raised.log; then
  echo "FAIL  the raised drop was not reported, see $out/raised.log"
  exit 1
fi

# a run without its drop files cannot be judged
rm $bad/ir/*.voltage.csv
if python3 scripts/ir_maps.py $bad --out $out/missing_maps $args > $out/missing.log; then
  echo "FAIL  ir_maps passed a run with no voltage files"
  exit 1
fi
echo "pass  ir_maps passes the runs ($maps maps), and fails on raised drops and on missing files"
