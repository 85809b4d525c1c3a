import re
import sys


def main():
    path, ports = sys.argv[1], sys.argv[2:]
    with open(path) as netlist:
        text = netlist.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{path}: no output port {port}")
    with open(path, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
