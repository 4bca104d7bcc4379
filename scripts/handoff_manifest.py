#!/usr/bin/env python3
"""Write the manifest of one hand-off folder and hold its layout to the sign-off run."""
import argparse
import hashlib
import json
import pathlib
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True)
    if head.returncode != 0:
        return 'unknown (not a git checkout)'
    status = subprocess.run(['git', 'status', '--porcelain', '--untracked-files=no'],
                            capture_output=True, text=True).stdout
    return head.stdout.strip() + (' with uncommitted changes' if status.strip() else '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--revision', required=True)
    parser.add_argument('--level', required=True)
    parser.add_argument('--report', required=True, help="the sign-off run's report.json")
    parser.add_argument('--gds-source', required=True, help='the GDS that the sign-off run read')
    parser.add_argument('--note', action='append', default=[])
    parser.add_argument('folder')
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    faults = []
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f'FAULT cannot read the sign-off report {args.report}: {error}')
        return 1
    verdict = f"signoff {report['version']} {report['name']}: SIGNOFF {report['verdict']}"
    if report.get('release'):
        verdict += ' (release)'
    if report['verdict'] != 'PASS':
        faults.append(f'the sign-off run of {report["name"]} ended in {report["verdict"]}, not PASS')

    # The GDS handed over must be the one that sign-off judged.
    judged = report.get('inputs', {}).get(args.gds_source)
    if judged is None:
        faults.append(f'the sign-off run did not read {args.gds_source}')
    elif judged != sha256(args.gds_source):
        faults.append(f'{args.gds_source} has changed since the sign-off run')

    files = sorted(p for p in folder.iterdir() if p.is_file() and p.name != 'MANIFEST')
    lines = [f'revision  {args.revision}', f'level     {args.level}', f'commit    {commit()}',
             f'sign-off  {verdict}']
    lines += [f'note      {note}' for note in args.note]
    lines.append('')
    lines += [f'{sha256(p)}  {p.name}' for p in files]
    (folder / 'MANIFEST').write_text('\n'.join(lines) + '\n')
    print(f'{folder}/MANIFEST: {len(files)} files, {verdict}')
    for fault in faults:
        print(f'FAULT {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
