import argparse


# the nets of a DEF, each with the text of its routing
def routed_nets(path):
    nets = {}
    name = None
    text = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.strip()
            if words.startswith("- "):
                name = words.split()[1]
                text = [words]
            else:
                text.append(words)
            if words.endswith(";") and name is not None:
                joined = " ".join(text)
                start = joined.find("+ ROUTED")
                nets[name] = joined[start:] if start >= 0 else ""
                name = None
    if not nets:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets whose wiring differs between two DEF files of one die")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before = routed_nets(arguments.before)
    after = routed_nets(arguments.after)
    common = set(before) & set(after)
    changed = sorted(name for name in common if before[name] != after[name])
    print(f"nets: {len(before)} before, {len(after)} after")
    print(f"new: {len(set(after) - set(before))}")
    print(f"removed: {len(set(before) - set(after))}")
    print(f"wiring changed: {len(changed)}")


if __name__ == "__main__":
    main()
