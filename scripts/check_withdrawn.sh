#!/usr/bin/env bash
# ============================================================================
# check_withdrawn.sh : no withdrawn SRAM shape in netlists or layouts
# ============================================================================
# Usage: check_withdrawn.sh FILE...   (Verilog, DEF or GDS, plain or .gz)
set -u

shape=fakeram_256x128

if [ $# -eq 0 ]; then
  echo "FAIL no file given"
  exit 2
fi

# Without strings every file would read as clean
if ! command -v strings >/dev/null; then
  echo "FAIL strings is not installed"
  exit 2
fi

status=0
for file in "$@"; do
  if [ ! -r "$file" ]; then
    echo "FAIL $file: cannot be read"
    status=2
    continue
  fi

  if [ ! -s "$file" ]; then
    echo "FAIL $file: empty"
    status=2
    continue
  fi

  case "$file" in
    *.gz) reader="gzip -dc" ;;
    *)    reader="cat" ;;
  esac

  if ! $reader "$file" >/dev/null 2>&1; then
    echo "FAIL $file: cannot be decoded"
    status=2
    continue
  fi

  # GDS names its structures in binary records, so strings finds them
  # as well as it finds names in text.
  count=$($reader "$file" | strings -n 8 | grep -c "$shape")
  if [ "$count" -gt 0 ]; then
    echo "FAIL $file: $count lines name $shape"
    [ $status -eq 0 ] && status=1
  else
    echo "PASS $file"
  fi
done
exit $status
