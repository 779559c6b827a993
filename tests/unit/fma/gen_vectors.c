/* FP32 multiply-add vector generator */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fma_ref.h"
#include "rsqrt_table.h"

#define SEED 0x9e3779b97f4a7c15ull

enum {
  KIND_RANDOM,
  KIND_ALIGNED,
  KIND_CANCEL,
  KIND_ZERO,
  KIND_SUBNORMAL,
  KIND_FLUSH,
  KIND_OVERFLOW,
  KIND_SPECIAL,
  KIND_TIE,
  KIND_EXACT,
  KIND_NEAR_TIE,
  KINDS
};

static const char *kind_name[KINDS] = {
  "random", "aligned", "cancel", "zero", "subnormal", "flush", "overflow", "special", "tie", "exact", "near-tie",
};

static const long kind_count[KINDS] = {
  40000, 36000, 26000, 6000, 10000, 20000, 10000, 8000, 16000, 12000, 16000,
};

typedef struct {
  uint32_t a;
  uint32_t b;
  uint32_t c;
  uint32_t r;
} vector;

static uint64_t state = SEED;

static uint32_t next_random(void)
{
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return (uint32_t)(state >> 16);
}

static int pick(int low, int high)
{
  return low + (int)(next_random() % (uint32_t)(high - low + 1));
}

static uint32_t pack(uint32_t sign, int exponent, uint32_t fraction)
{
  return (sign << 31) | ((uint32_t)exponent << 23) | (fraction & 0x7fffffu);
}

static uint32_t random_sign(void)
{
  return next_random() & 1u;
}

static uint32_t random_normal(int low, int high)
{
  return pack(random_sign(), pick(low, high), next_random());
}

/* A fraction whose significand has exactly the given number of bits, the last one set */
static uint32_t short_fraction(int bits)
{
  if (bits <= 1) {
    return 0;
  }
  uint32_t fraction = next_random() & ((1u << (bits - 1)) - 1u);
  fraction |= 1u;
  return fraction << (24 - bits);
}

static uint32_t random_zero_like(void)
{
  uint32_t sign = random_sign();
  return next_random() & 1u ? sign << 31 : (sign << 31) | (next_random() & 0x7fffffu);
}

static int exponent_of(uint32_t value)
{
  return (int)((value >> 23) & 0xff);
}

static int normal_exponent(int exponent)
{
  return exponent >= 1 && exponent <= 254;
}

/* Draw one candidate of a kind. Returns 0 when the draw is rejected. */
static int draw(int kind, vector *out, struct fma_ref_info *info)
{
  uint32_t a = 0;
  uint32_t b = 0;
  uint32_t c = 0;

  switch (kind) {
  case KIND_RANDOM:
    a = random_normal(1, 254);
    b = random_normal(1, 254);
    c = random_normal(1, 254);
    break;

  case KIND_ALIGNED: {
    /* Spread the alignment shift a + b - c - 100 over every region of the window */
    a = random_normal(64, 190);
    b = random_normal(64, 190);
    int exponent = exponent_of(a) + exponent_of(b) - 100 - pick(-8, 84);
    if (!normal_exponent(exponent)) {
      return 0;
    }
    c = pack(random_sign(), exponent, next_random());
    break;
  }

  case KIND_CANCEL: {
    /* Cancel the product to within a few units, or exactly with short significands */
    int exact = next_random() % 4 == 0;
    int bits = pick(1, 12);
    a = exact ? pack(random_sign(), pick(90, 164), short_fraction(bits)) : random_normal(64, 190);
    b = exact ? pack(random_sign(), pick(90, 164), short_fraction(pick(1, 24 - bits))) : random_normal(64, 190);
    int product_exponent = exponent_of(a) + exponent_of(b) - 127;
    if (!normal_exponent(product_exponent) || product_exponent > 250) {
      return 0;
    }
    uint64_t mantissa = (uint64_t)((a & 0x7fffffu) | 0x800000u) * ((b & 0x7fffffu) | 0x800000u);
    int carry = (int)(mantissa >> 47);
    uint32_t top = (uint32_t)(mantissa >> (23 + carry));
    uint32_t magnitude = pack(0, product_exponent + carry, top);
    if (!exact) {
      magnitude += (uint32_t)pick(-6, 6);
    }
    c = magnitude | (((a ^ b) >> 31 ^ 1u) << 31);
    if (!normal_exponent(exponent_of(c))) {
      return 0;
    }
    break;
  }

  case KIND_ZERO:
    a = next_random() % 3 ? random_zero_like() : random_normal(1, 254);
    b = next_random() % 3 ? random_zero_like() : random_normal(1, 254);
    c = next_random() % 2 ? random_zero_like() : random_normal(1, 254);
    if (exponent_of(a) && exponent_of(b) && exponent_of(c)) {
      return 0;
    }
    break;

  case KIND_SUBNORMAL: {
    uint32_t pattern = 1u + next_random() % 7u;
    a = pattern & 1u ? (random_sign() << 31) | (1u + next_random() % 0x7fffffu) : random_normal(1, 254);
    b = pattern & 2u ? (random_sign() << 31) | (1u + next_random() % 0x7fffffu) : random_normal(1, 254);
    c = pattern & 4u ? (random_sign() << 31) | (1u + next_random() % 0x7fffffu) : random_normal(1, 254);
    break;
  }

  case KIND_FLUSH: {
    /* Round (1 + x) (1 - x) 2**-126 up to 2**-126, or to just below it */
    if (next_random() % 4 == 0) {
      uint32_t step = (uint32_t)pick(1, 2048);
      int exponent = pick(1, 126);
      a = pack(random_sign(), exponent, step);
      b = pack(random_sign(), 127 - exponent, 0x800000u - 2u * step);
      c = random_zero_like();
      break;
    }

    /* Place the result about 2**-126, by a small product or a cancelling sum */
    a = random_normal(1, 254);
    int target = 1 + pick(-2, 2);
    int exponent = target + 127 - exponent_of(a);
    if (!normal_exponent(exponent)) {
      return 0;
    }
    b = pack(random_sign(), exponent, next_random() % 4 ? next_random() : 0x7fffffu - (next_random() & 3u));
    c = next_random() % 3 ? random_zero_like() : random_normal(1, 3);
    break;
  }

  case KIND_OVERFLOW: {
    a = random_normal(1, 254);
    int target = 254 + pick(-2, 2);
    int exponent = target + 127 - exponent_of(a);
    if (!normal_exponent(exponent)) {
      return 0;
    }
    b = pack(random_sign(), exponent, next_random() % 4 ? next_random() : 0x7fffffu - (next_random() & 3u));
    c = next_random() % 2 ? random_zero_like() : random_normal(220, 254);
    break;
  }

  case KIND_SPECIAL: {
    uint32_t values[3];
    for (int index = 0; index < 3; index++) {
      uint32_t choice = next_random() % 6;
      uint32_t sign = random_sign() << 31;
      if (choice == 0) {
        values[index] = sign | 0x7f800000u;
      } else if (choice == 1) {
        static const uint32_t payloads[4] = {0x400000u, 0x000001u, 0x7fffffu, 0x200000u};
        uint32_t payload = next_random() % 2 ? payloads[next_random() % 4] : 1u + next_random() % 0x7fffffu;
        values[index] = sign | 0x7f800000u | payload;
      } else if (choice == 2) {
        values[index] = random_zero_like();
      } else {
        values[index] = random_normal(1, 254);
      }
    }
    a = values[0];
    b = values[1];
    c = values[2];
    break;
  }

  case KIND_TIE: {
    /* Short significands whose exact sum has 25 significant bits */
    int bits = pick(2, 23);
    a = pack(random_sign(), pick(80, 174), short_fraction(bits));
    b = pack(random_sign(), pick(80, 174), short_fraction(pick(25 - bits, 26 - bits)));
    if (next_random() % 2) {
      int product_exponent = exponent_of(a) + exponent_of(b) - 127;
      int exponent = product_exponent + pick(-24, 24);
      if (!normal_exponent(exponent)) {
        return 0;
      }
      c = pack(random_sign(), exponent, short_fraction(pick(1, 8)));
    } else {
      c = random_sign() << 31;
    }
    break;
  }

  case KIND_NEAR_TIE: {
    /* Choose c so that a * b + c lies one unit of c's last place beside a rounding tie.
       With the product P = 2**46 .. 2**48 in units of its last place and the tie X
       sharing P's kept bits, c = X - P + delta for delta = +-2**j. Short significands
       make P a tie itself, so that c can lie wholly below the sum window. */
    if (next_random() % 2) {
      int bits = pick(2, 23);
      a = pack(random_sign(), pick(100, 154), short_fraction(bits));
      b = pack(random_sign(), pick(100, 154), short_fraction(pick(25 - bits, 26 - bits)));
    } else {
      a = random_normal(100, 154);
      b = random_normal(100, 154);
    }
    uint64_t product = (uint64_t)((a & 0x7fffffu) | 0x800000u) * ((b & 0x7fffffu) | 0x800000u);
    int guard = (product >> 47) ? 23 : 22;
    uint64_t tie = ((product >> (guard + 1)) << (guard + 1)) | (1ull << guard);
    int64_t distance = (int64_t)tie - (int64_t)product;
    int step = pick(-60, 0);
    __int128 units = (__int128)distance * ((__int128)1 << -step) + (next_random() & 1u ? 1 : -1);
    if (units == 0) {
      return 0;
    }
    uint32_t negative = units < 0;
    unsigned __int128 magnitude = negative ? -units : units;
    if (magnitude >> 24) {
      return 0;
    }
    int top = 0;
    while ((magnitude >> (top + 1)) != 0) {
      top++;
    }
    int exponent = (exponent_of(a) - 127) + (exponent_of(b) - 127) - 46 + step + top + 127;
    if (!normal_exponent(exponent)) {
      return 0;
    }
    uint32_t fraction = (uint32_t)(magnitude << (23 - top));
    c = pack(((a ^ b) >> 31) ^ negative, exponent, fraction);
    break;
  }

  case KIND_EXACT: {
    int bits = pick(1, 23);
    a = pack(random_sign(), pick(40, 214), short_fraction(bits));
    b = pack(random_sign(), pick(40, 214), short_fraction(pick(1, 25 - bits)));
    c = next_random() % 2 ? random_sign() << 31 : random_normal(1, 254);
    break;
  }
  }

  struct fma_ref_info result;
  out->a = a;
  out->b = b;
  out->c = c;
  out->r = fma_ref(a, b, c, &result);

  /* Keep only draws that reach the kind's region */
  if (kind == KIND_FLUSH && (result.special || result.exact_zero || result.exponent < -128 || result.exponent > -124)) {
    return 0;
  }
  if (kind == KIND_OVERFLOW && (result.special || result.exact_zero || result.exponent < 125 || result.exponent > 130)) {
    return 0;
  }
  if (kind == KIND_TIE && (result.exact_zero || !result.guard || result.sticky)) {
    return 0;
  }
  if (kind == KIND_EXACT && (result.exact_zero || result.guard || result.sticky)) {
    return 0;
  }
  if (kind == KIND_NEAR_TIE && (result.special || !result.sticky)) {
    return 0;
  }
  *info = result;
  return 1;
}

static void write_rsqrt(const char *path)
{
  FILE *file = fopen(path, "w");
  if (!file) {
    perror(path);
    exit(1);
  }
  fprintf(file, "// Generated by tests/unit/fma/gen_vectors.c from model/rsqrt_table.h: d seed\n");
  long count = 0;
  for (int exponent = 1; exponent <= 254; exponent++) {
    for (int index = 0; index < 64; index++) {
      uint32_t d = pack(0, exponent, ((uint32_t)index << 17) | (next_random() & 0x1ffffu));
      int parity = exponent % 2 == 0;
      int seed_exponent = exponent % 2 ? (379 - exponent) / 2 : (380 - exponent) / 2;
      uint32_t seed = pack(0, seed_exponent, (uint32_t)dpd_rsqrt_table[parity][index] << 15);
      fprintf(file, "%08x %08x\n", d, seed);
      count++;
    }
  }
  fclose(file);
  printf("wrote %s: %ld seeds\n", path, count);
}

int main(int argc, char **argv)
{
  if (argc != 3) {
    fprintf(stderr, "usage: %s VECTOR_FILE RSQRT_FILE\n", argv[0]);
    return 2;
  }

  long total = 0;
  for (int kind = 0; kind < KINDS; kind++) {
    total += kind_count[kind];
  }
  vector *vectors = calloc((size_t)total, sizeof(vector));
  if (!vectors) {
    return 1;
  }

  /* Draw every kind, counting what the rounding and range checks see */
  long filled = 0;
  long flushed = 0;
  long overflowed = 0;
  long ties_up = 0;
  long ties_down = 0;
  long exact_zeros = 0;
  long carried_to_normal = 0;
  long specials = 0;
  long shift_region[5] = {0};
  for (int kind = 0; kind < KINDS; kind++) {
    long made = 0;
    long tries = 0;
    while (made < kind_count[kind]) {
      struct fma_ref_info info;
      memset(&info, 0, sizeof(info));
      tries++;
      if (tries > kind_count[kind] * 1000) {
        fprintf(stderr, "FAIL kind %s: only %ld of %ld vectors after %ld draws\n", kind_name[kind], made,
                kind_count[kind], tries);
        return 1;
      }
      if (!draw(kind, &vectors[filled], &info)) {
        continue;
      }
      flushed += info.flushed && !info.special;
      overflowed += info.overflow && !info.special;
      ties_up += info.guard && !info.sticky && info.round_up;
      ties_down += info.guard && !info.sticky && !info.round_up;
      exact_zeros += info.exact_zero;
      carried_to_normal += info.carried && info.exponent == -126;
      specials += info.special;
      int region = info.shift < 0 ? 0 : info.shift <= 26 ? 1 : info.shift <= 52 ? 2 : info.shift <= 76 ? 3 : 4;
      shift_region[region]++;
      made++;
      filled++;
    }
    printf("%-10s %6ld vectors from %ld draws\n", kind_name[kind], made, tries);
  }
  printf("flushed %ld, overflowed %ld, exact zeros %ld, special %ld\n", flushed, overflowed, exact_zeros, specials);
  printf("rounded up from below 2**-126 to 2**-126: %ld\n", carried_to_normal);
  printf("ties rounded up %ld, down %ld\n", ties_up, ties_down);
  printf("shift below 0: %ld, 0..26: %ld, 27..52: %ld, 53..76: %ld, 77 and above: %ld\n", shift_region[0],
         shift_region[1], shift_region[2], shift_region[3], shift_region[4]);

  /* Shuffle so that kinds meet in the pipeline */
  for (long index = total - 1; index > 0; index--) {
    long other = (long)(((uint64_t)next_random() << 16 ^ next_random()) % (uint64_t)(index + 1));
    vector held = vectors[index];
    vectors[index] = vectors[other];
    vectors[other] = held;
  }

  FILE *file = fopen(argv[1], "w");
  if (!file) {
    perror(argv[1]);
    return 1;
  }
  fprintf(file, "// Generated by tests/unit/fma/gen_vectors.c: a b c r\n");
  for (long index = 0; index < total; index++) {
    fprintf(file, "%08x %08x %08x %08x\n", vectors[index].a, vectors[index].b, vectors[index].c, vectors[index].r);
  }
  fclose(file);
  printf("wrote %s: %ld vectors\n", argv[1], total);

  write_rsqrt(argv[2]);
  free(vectors);
  return 0;
}
