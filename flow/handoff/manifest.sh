#!/bin/bash
set -euo pipefail

manifest="$HANDOFF_DIR/MANIFEST"
rm -f "$manifest"

failed=0
for file in $HANDOFF_FILES $HANDOFF_SOURCES; do
  if [ ! -s "$file" ]; then
    echo "handoff manifest: missing or empty ${file#"$HANDOFF_ROOT"/}"
    failed=1
  fi
done
for check in $HANDOFF_CHECKS; do
  if [ ! -s "$check" ] || ! grep -q ': pass,' "$check"; then
    echo "handoff manifest: no passing SDC check in ${check#"$HANDOFF_ROOT"/}"
    failed=1
  fi
done
for note in $HANDOFF_ARCS; do
  if [ ! -s "$note" ]; then
    echo "handoff manifest: no arc count in ${note#"$HANDOFF_ROOT"/}"
    failed=1
  fi
done

# files of levels that this hand-off does not cover
expected=$(printf '%s\n' $HANDOFF_FILES | sort)
while read -r file; do
  if ! grep -qxF "$file" <<< "$expected"; then
    echo "handoff manifest: ${file#"$HANDOFF_ROOT"/} was not written by this hand-off; remove it or add its level to HANDOFF_LEVELS"
    failed=1
  fi
done < <(find "$HANDOFF_DIR" -type f ! -name MANIFEST | sort)
[ $failed -eq 0 ] || exit 1

cd "$HANDOFF_ROOT"
revision=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
git diff --quiet HEAD 2>/dev/null || revision="$revision with uncommitted changes"

{
  echo "Meldorf-MPT hand-off, written by make handoff (flow/handoff/manifest.sh)"
  echo "commit $revision, $(date -u '+%Y-%m-%d %H:%M') UTC"
  echo "levels $HANDOFF_LEVELS"
  echo
  echo "source databases"
  for file in $HANDOFF_SOURCES; do
    printf '  %-36s %12s  %s\n' "${file#"$HANDOFF_ROOT"/}" "$(stat -L -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
  done
  echo
  echo "SDC read-back"
  for check in $HANDOFF_CHECKS; do
    echo "  $(basename "$(dirname "$check")"): $(cat "$check")"
  done
  echo
  echo "timing arcs of the Liberty models"
  for note in $HANDOFF_ARCS; do
    echo "  $(basename "$(dirname "$note")"): $(cat "$note")"
  done
  echo
  echo "files"
  printf '  %-36s %12s  %s\n' path bytes sha256
  for file in $HANDOFF_FILES; do
    printf '  %-36s %12s  %s\n' "${file#"$HANDOFF_DIR"/}" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
  done
} > "$manifest.new"
mv "$manifest.new" "$manifest"
cat "$manifest"
