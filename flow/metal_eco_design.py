import argparse
import json
import pathlib

parser = argparse.ArgumentParser(description="the design's description for sign-off with its sources taken from a patched copy")
parser.add_argument("--design", required=True)
parser.add_argument("--sources", required=True, help="folder that holds the patched copy of rtl/")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

design = json.loads(pathlib.Path(args.design).read_text())
sources = pathlib.Path(args.sources)


def patched(names):
    files = []
    for name in names:
        path = pathlib.Path(name)
        if path.parts[0] == "rtl":
            copy = sources.joinpath(*path.parts[1:])
            if not copy.exists():
                raise SystemExit(f"{copy} is missing from the patched sources")
            files.append(str(copy))
        else:
            files.append(name)
    return files


# the bench's own RTL around the level, such as the block's around the codec, is the patched one too
design["files"] = patched(design["files"])
if "bench" in design:
    design["bench"]["files"] = patched(design["bench"]["files"])
pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
print(f"design: {args.output}, {len(design['files'])} files")
