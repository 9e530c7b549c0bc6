#!/bin/sh
# Shows that scripts/ir_maps.py draws nothing from a missing, empty or unreadable voltage file,
# and takes no resistances from a technology LEF that lacks or garbles them
set -u
cd "$(dirname "$0")/.."
work=build/ir_maps_test
rm -rf $work
mkdir -p $work/good $work/missing $work/empty $work/garbled $work/pictures
header="Instance,Terminal,Layer,X location,Y location,Voltage"
passed=0
failed=0

# Inputs
for case in good missing empty garbled; do
  echo "0 0 100 100" > $work/$case/die.txt
done
printf '%s\nu_a,VDD,Metal1,10.0,10.0,1.0790\nu_b,VDD,Metal1,60.0,80.0,1.0750\n' "$header" > $work/good/VDD.voltage.csv
printf '%s\nu_a,VSS,Metal1,10.0,10.0,0.0010\nu_b,VSS,Metal1,60.0,80.0,0.0030\n' "$header" > $work/good/VSS.voltage.csv
cp $work/good/VDD.voltage.csv $work/missing/
cp $work/good/VDD.voltage.csv $work/empty/
echo "$header" > $work/empty/VSS.voltage.csv
cp $work/good/VDD.voltage.csv $work/garbled/
printf '%s\nu_a,VSS,Metal1,10.0,10.0\n' "$header" > $work/garbled/VSS.voltage.csv

# Cases
check() {
  expected=$1
  case=$2
  rm -f $work/pictures/*.png
  python3 scripts/ir_maps.py --work $work/$case --out $work/pictures --prefix $case > $work/$case.log 2>&1
  status=$?
  pictures=$(ls $work/pictures | wc -l)
  if [ $expected = pass ] && [ $status -eq 0 ] && [ $pictures -eq 2 ]; then
    passed=$((passed + 1))
  elif [ $expected = fail ] && [ $status -ne 0 ] && [ $pictures -eq 0 ]; then
    passed=$((passed + 1))
  else
    echo "FAIL $case: exit $status, $pictures pictures"
    failed=$((failed + 1))
  fi
}
check pass good
check fail missing
check fail empty
check fail garbled

# Resistances
mkdir -p $work/lef
printf 'LAYER Metal1\n  TYPE ROUTING ;\n  RESISTANCE RPERSQ 0.135 ;\nEND Metal1\n' > $work/lef/layers.txt
printf 'LAYER Via1\n  TYPE CUT ;\n  RESISTANCE 20 ;\nEND Via1\n' >> $work/lef/layers.txt
printf 'LAYER TopMetal2\n  TYPE ROUTING ;\n  RESISTANCE RPERSQ 0.0145 ;\nEND TopMetal2\n' >> $work/lef/layers.txt
cp $work/lef/layers.txt $work/lef/good.lef
grep -v "RPERSQ 0.135" $work/lef/layers.txt > $work/lef/missing.lef
sed 's/RPERSQ 0.0145/RPERSQ 0,0145/' $work/lef/layers.txt > $work/lef/garbled.lef
lef() {
  expected=$1
  case=$2
  python3 -c "import sys; sys.path.insert(0, 'scripts'); import ir_maps; print(ir_maps.kit_ohms('$work/lef/$case.lef'))" \
    > $work/lef/$case.log 2>&1
  status=$?
  if [ $expected = pass ] && [ $status -eq 0 ] && grep -q "'Metal1': 0.135" $work/lef/$case.log; then
    passed=$((passed + 1))
  elif [ $expected = fail ] && [ $status -ne 0 ] && grep -q "MapError" $work/lef/$case.log; then
    passed=$((passed + 1))
  else
    echo "FAIL lef $case: exit $status"
    failed=$((failed + 1))
  fi
}
lef pass good
lef fail missing
lef fail garbled

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
