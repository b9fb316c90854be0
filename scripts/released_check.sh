#!/usr/bin/env bash
# Released builds against their pinned hashes
#
# scripts/released_check.sh           hold the rebuilt netlists, databases and DEFs of releases 1.0 to 3.0 to signoff/released.sha256
# scripts/released_check.sh --fault   check a copy in which one DEF has an added line, which must fail

set -u
cd "$(dirname "$0")/.."

LIST=signoff/released.sha256
[ -s "$LIST" ] || { echo "released: missing $LIST"; exit 1; }

# check every listed file
check() {
  local root=$1
  local missing=0
  while read -r _ file; do
    if [ ! -e "$root/$file" ]; then
      echo "released: missing $file"
      missing=1
    fi
  done < "$LIST"
  [ $missing -eq 0 ] || return 1
  (cd "$root" && sha256sum --quiet -c "$OLDPWD/$LIST")
}

if [ "${1:-}" != "--fault" ]; then
  echo "released: checking $(wc -l < "$LIST") files against $LIST"
  if ! check .; then
    echo "released: a released build differs from its pinned hash"
    exit 1
  fi
  echo "released: every file equals its pinned hash"
  exit 0
fi

# Stand links to the listed files in a scratch folder, with one DEF copied and changed by a comment line
scratch=build/released_fault
rm -rf "$scratch"
changed=""
while read -r _ file; do
  mkdir -p "$scratch/$(dirname "$file")"
  if [ -z "$changed" ] && [[ $file == *.def ]]; then
    cp "$file" "$scratch/$file" || { echo "released: cannot copy $file"; exit 1; }
    echo "# changed for the fault test" >> "$scratch/$file"
    changed=$file
  else
    ln -s "$PWD/$file" "$scratch/$file"
  fi
done < "$LIST"
[ -n "$changed" ] || { echo "released: no DEF to change in $LIST"; exit 1; }
echo "released: fault test with a line added to $changed"
if check "$scratch"; then
  echo "released: the changed DEF passed, so the check is broken"
  exit 1
fi
echo "released: the changed DEF failed, as it must"
