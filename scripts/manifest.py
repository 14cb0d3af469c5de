#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


def checksum(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 22), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--commit', required=True)
    parser.add_argument('--layout-run', required=True)
    parser.add_argument('--signoff-run', required=True)
    parser.add_argument('--signoff-report', required=True)
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    # the set of a release is written only from a passing run of the release bars
    report = json.loads(Path(options.signoff_report).read_text())
    if not report.get('release') or report.get('verdict') != 'PASS':
        print(f"FAIL  {options.signoff_report} is no passing release run "
              f"(release {report.get('release')}, verdict {report.get('verdict')})")
        return 1
    signed = f"{options.signoff_run}, signoff {report.get('version')} --release, SIGNOFF {report['verdict']} {report.get('name')}"

    folder = Path(options.folder)
    output = Path(options.output)
    rows = []
    for path in sorted(folder.iterdir()):
        if not path.is_file() or path == output or path.suffix == '.log' or path.name == 'done':
            continue
        run = options.signoff_run if path.name.startswith('signoff_') else options.layout_run
        rows.append((path.name, str(path.stat().st_size), checksum(path), options.commit, run))
    if not rows:
        print(f'FAIL  nothing to list in {folder}')
        return 1

    with open(output, 'w') as stream:
        stream.write(f'# layout of commit {options.commit} in {options.layout_run}, signed off by {signed}\n')
        stream.write('file\tbytes\tsha256\tcommit\trun\n')
        for row in rows:
            stream.write('\t'.join(row) + '\n')
    print(f'handoff: {len(rows)} files in {output.name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
