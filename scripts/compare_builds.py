#!/usr/bin/env python3
# Stage metrics of two builds
import json
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: compare_builds.py LEVEL BUILD_A BUILD_B")
level, first, second = sys.argv[1:]

# Skip figures that measure the run rather than the design
volatile = ("runtime", "cpu", "mem", "elapsed", "timestamp", "peak")

def metrics(build):
    folder = Path(build) / level / "logs" / "asap7" / level / "base"
    if not folder.is_dir():
        sys.exit(f"compare_builds: missing {folder}")
    result = {}
    for path in sorted(folder.glob("*.json")):
        for key, value in json.loads(path.read_text()).items():
            if not any(word in key.lower() for word in volatile):
                result[(path.stem, key)] = value
    return result

a = metrics(first)
b = metrics(second)
stages = sorted({stage for stage, _ in a} | {stage for stage, _ in b})
differ = 0
alone = 0
for stage in stages:
    only = [build for build, data in ((first, a), (second, b)) if not any(s == stage for s, _ in data)]
    if only:
        missing = only[0]
        print(f"{stage}: not in {missing}")
        alone += 1
        continue
    keys = sorted({key for s, key in a if s == stage} | {key for s, key in b if s == stage})
    changed = [key for key in keys if a.get((stage, key)) != b.get((stage, key))]
    print(f"{stage}: {len(keys)} metrics, {len(changed)} differ")
    for key in changed:
        print(f"  {key}: {a.get((stage, key))} / {b.get((stage, key))}")
    differ += len(changed)
print(f"compare_builds: {level}, {len(stages)} stages, {differ} metrics differ, {alone} stages in one build only")
sys.exit(1 if differ or alone else 0)
