#!/usr/bin/env bash
# Makes the run-time copy of the ASAP7 platform without the withdrawn fakeram_256x128.
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:?usage: setup_platform.sh TARGET_DIR}"
withdrawn=fakeram_256x128

test -f "$source_dir/config.mk"
rm -rf "$target_dir.tmp"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir.tmp"

# views of the withdrawn macro
find "$target_dir.tmp" -name "*$withdrawn*" -print -delete

# mentions in configuration and scripts
for file in $(grep -rlI "$withdrawn" "$target_dir.tmp" || true); do
  echo "dropping lines that name $withdrawn from $file"
  sed -i "/$withdrawn/d" "$file"
done

# Compressed Liberty is searched too, so that a stray cell fails here and not in a later run.
if grep -rlI "$withdrawn" "$target_dir.tmp" || find "$target_dir.tmp" -name "*.gz" -exec zgrep -l "$withdrawn" {} + ; then
  echo "error: $withdrawn is still named in the platform copy" >&2
  exit 1
fi
if find "$target_dir.tmp" -name "*$withdrawn*" | grep -q .; then
  echo "error: a view of $withdrawn is left in the platform copy" >&2
  exit 1
fi

rm -rf "$target_dir"
mv "$target_dir.tmp" "$target_dir"
# cp -a kept the kit's dates, and make judges the copy by this file
touch "$target_dir/config.mk"
echo "platform copy in $target_dir"
