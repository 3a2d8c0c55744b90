# Bad change set for the negative test: one input of an added gate loses its net
import json
import sys


def main():
    changes = json.load(open(sys.argv[1]))
    for item in changes['added']:
        if item['sequential']:
            continue
        pin = sorted(name for name in item['pins'] if name not in item['outputs'])[0]
        del item['pins'][pin]
        print('spoil: %s/%s left without a net' % (item['name'], pin))
        break
    else:
        raise SystemExit('spoil: FAIL the change set adds no gate')
    with open(sys.argv[2], 'w') as handle:
        json.dump(changes, handle)


if __name__ == '__main__':
    main()
