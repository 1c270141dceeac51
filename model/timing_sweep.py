import argparse
import itertools
import sys

from lanesboro_model import (
    HEADER_SYMBOLS, MAX_PACKET_LENGTH, RATE_BITS, RATE_SIZES, BandReceiver, Conditioner, frame_packet,
    packet_symbols, sine_table,
)
from transmitter import Frame, build_stream, chip_scale

SYNC = 0x12
THRESHOLD = 0x10
LEAD = 700


def longest_packet(rate, length):
    fitting = [size for size in range(MAX_PACKET_LENGTH + 1)
               if HEADER_SYMBOLS + packet_symbols(size, RATE_BITS[rate]) <= length]
    return fitting[-1] if fitting else None


# back-to-back frames of one band; a packet of None leaves that frame silent
def receive_frames(rate, length, ppm, packets, offset, table, loop=True):
    frames = []
    for number, size in enumerate(packets):
        if size is None:
            frames.append(Frame(rate, length, SYNC, number, silent=True))
        else:
            payload = [(37 * number + 11 * k) & 0xFF for k in range(size)]
            frames.append(Frame(rate, length, SYNC, number, payload=payload))
    chips = int(sum(frame.chips() for frame in frames) * chip_scale(ppm)) + LEAD + 600
    words, _ = build_stream(frames, LEAD, chips, 900.0, offset, 0.0, 10.0, (0.0, 0.0), 7, ppm)
    receiver = BandReceiver(Conditioner(words), table, length | (SYNC << 8) | (THRESHOLD << 16), lambda index: rate)
    if not loop:
        receiver.track_timing = lambda result, symbol, chirp: None
    size = 128 if rate >= 3 else RATE_SIZES[rate]
    try:
        received, _ = receiver.run(size, max(9, size // 5), LEAD + 3 * size)
    except RuntimeError:
        # the model does not follow a return to acquisition, so the frame and all after it count as lost
        received = []
    lost = []
    for number, frame in enumerate(frames):
        if frame.silent:
            continue
        packet = frame_packet(received[number]) if number < len(received) else None
        if packet is None or not packet["good"] or packet["payload"] != frame.payload:
            lost.append(number)
    return len([f for f in frames if not f.silent]), lost


def main():
    parser = argparse.ArgumentParser(description="packets lost against the transmitter's chip-clock offset")
    parser.add_argument("--ppm", type=float, nargs="+", default=[-50.0, 50.0])
    parser.add_argument("--silent-ppm", type=float, nargs="+", default=[-50.0, 50.0])
    parser.add_argument("--rates", type=int, nargs="+", default=[0, 1, 2, 3, 4])
    parser.add_argument("--lengths", type=int, nargs="+", default=[18, 255])
    parser.add_argument("--without-loop", action="store_true", help="no timing correction in tracking")
    arguments = parser.parse_args()
    table = tuple(sine_table())
    failed = 0
    for rate, length in itertools.product(arguments.rates, arguments.lengths):
        longest = longest_packet(rate, length)
        if longest is None:
            continue
        # a short packet leaves the longest silent tail, and the middle frame tests a silent frame
        plans = [(ppm, [0, longest, 0]) for ppm in arguments.ppm]
        plans += [(ppm, [0, None, longest]) for ppm in arguments.silent_ppm]
        for ppm, packets in plans:
            for offset in (0.1, 0.35):
                sent, lost = receive_frames(rate, length, ppm, packets, offset, table, not arguments.without_loop)
                failed += bool(lost)
                print("rate %d F %3d ppm %+6.1f packets %-14s offset %.2f: %d of %d received%s" % (
                    rate, length, ppm, packets, offset, sent - len(lost), sent,
                    "" if not lost else ", frames %s lost" % lost), flush=True)
    print("timing sweep: %s" % ("every packet received" if not failed else "%d runs lost packets" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
