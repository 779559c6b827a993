/* FP32 multiply-add reference check */

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fma_ref.h"

/* Results worked out by hand from the rules of the solver arithmetic */
static const uint32_t worked[][4] = {
  /* exact results and exact zeros */
  {0x3f800000, 0x3f800000, 0x00000000, 0x3f800000},
  {0x3f800000, 0x3f800000, 0xbf800000, 0x00000000},
  {0xbf800000, 0x3f800000, 0x3f800000, 0x00000000},
  {0x80000000, 0x3f800000, 0x80000000, 0x80000000},
  {0x00000000, 0xbf800000, 0x80000000, 0x80000000},
  {0x00000000, 0x3f800000, 0x80000000, 0x00000000},
  {0x80000000, 0x3f800000, 0x00000000, 0x00000000},
  {0x00000000, 0x3f800000, 0x40490fdb, 0x40490fdb},
  {0x80000000, 0x3f800000, 0xc0490fdb, 0xc0490fdb},
  /* subnormal inputs as signed zeros */
  {0x00000001, 0x3f800000, 0x80000000, 0x00000000},
  {0x80000001, 0x3f800000, 0x80000000, 0x80000000},
  {0x3f800000, 0x3f800000, 0x007fffff, 0x3f800000},
  {0x007fffff, 0x7f000000, 0x00000000, 0x00000000},
  /* NaN and infinity */
  {0x7f800000, 0x00000000, 0x3f800000, 0x7fc00000},
  {0x7f800000, 0x00000001, 0x00000000, 0x7fc00000},
  {0x80000000, 0xff800000, 0x00000000, 0x7fc00000},
  {0x7f800000, 0x3f800000, 0xff800000, 0x7fc00000},
  {0x7f800000, 0x3f800000, 0x3f800000, 0x7f800000},
  {0x7f800000, 0xbf800000, 0xff800000, 0xff800000},
  {0x3f800000, 0x3f800000, 0xff800000, 0xff800000},
  {0x7f800001, 0x3f800000, 0x3f800000, 0x7fc00000},
  {0x3f800000, 0xffc12345, 0x3f800000, 0x7fc00000},
  {0x3f800000, 0x3f800000, 0x7fa00000, 0x7fc00000},
  /* overflow, including a tie that rounds up to 2**128 */
  {0x7f7fffff, 0x3f800000, 0x73800000, 0x7f800000},
  {0x7f7fffff, 0x3f800000, 0x73000000, 0x7f800000},
  {0x7f7fffff, 0x3f800000, 0xf3000000, 0x7f7ffffe},
  {0x7f000000, 0x40000000, 0x00000000, 0x7f800000},
  {0x7f000000, 0xc0000000, 0x00000000, 0xff800000},
  {0x7f000000, 0x40000000, 0xff000000, 0x7f000000},
  /* flush below 2**-126, and a round up to 2**-126 that stays */
  {0x00800000, 0x3f000000, 0x00000000, 0x00000000},
  {0x80800000, 0x3f000000, 0x00000000, 0x80000000},
  {0x00800000, 0x3f800000, 0x00000000, 0x00800000},
  {0x00800400, 0x3f7ff800, 0x00000000, 0x00800000},
  {0x00800800, 0x3f7ff000, 0x00000000, 0x00000000},
  {0x80800800, 0x3f7ff000, 0x80000000, 0x80000000},
  {0x00800000, 0x00800000, 0x00000000, 0x00000000},
  {0x80800000, 0x00800000, 0x00000000, 0x80000000},
  {0x00800000, 0x00800000, 0x3f800000, 0x3f800000},
  {0x00800000, 0x00800000, 0xbf800000, 0xbf800000},
  /* ties to even */
  {0x3f800001, 0x3fc00000, 0x00000000, 0x3fc00002},
  {0x3f800003, 0x3fc00000, 0x00000000, 0x3fc00004},
  {0x3f800000, 0x3f800000, 0x4b800000, 0x4b800000},
  {0x3f800001, 0x3f800000, 0x4b800000, 0x4b800001},
  {0xb3000000, 0x3f800000, 0x3f800000, 0x3f800000},
  {0xb3000100, 0x3f800000, 0x3f800000, 0x3f7fffff},
  /* cancellation and distant terms */
  {0x3f800001, 0x3f800001, 0xbf800002, 0x28800000},
  {0xb0800000, 0x3f800000, 0x3f800000, 0x3f800000},
  {0x3f800000, 0x3f800000, 0x7f000000, 0x7f000000},
  {0x3f800000, 0x3f800000, 0x00800000, 0x3f800000},
  {0x3f800000, 0x3f800000, 0x80800000, 0x3f800000},
};

static uint32_t bits_of(float value)
{
  uint32_t bits;
  memcpy(&bits, &value, sizeof(bits));
  return bits;
}

static float float_of(uint32_t bits)
{
  float value;
  memcpy(&value, &bits, sizeof(value));
  return value;
}

static uint64_t state = 0x2545f4914f6cdd1dull;

static uint32_t next_random(void)
{
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return (uint32_t)(state >> 16);
}

/* Draw a normal number whose biased exponent lies within low .. high */
static uint32_t random_normal(int low, int high)
{
  uint32_t exponent = (uint32_t)(low + (int)(next_random() % (uint32_t)(high - low + 1)));
  return (next_random() & 0x807fffffu) | (exponent << 23);
}

int main(int argc, char **argv)
{
  long trials = argc > 1 ? atol(argv[1]) : 2000000;
  int failures = 0;

  /* Check the worked results */
  int count = (int)(sizeof(worked) / sizeof(worked[0]));
  for (int index = 0; index < count; index++) {
    uint32_t result = fma_ref(worked[index][0], worked[index][1], worked[index][2], NULL);
    if (result != worked[index][3]) {
      printf("FAIL worked case %d: %08x %08x %08x gives %08x, expected %08x\n", index,
             worked[index][0], worked[index][1], worked[index][2], result, worked[index][3]);
      failures++;
    }
  }
  printf("worked cases: %d checked, %d failed\n", count, failures);

  /* Compare with the C library where IEEE 754 and the flushing rules agree. Inputs are
     normal, and results of magnitude 2**-125 or more, or infinite, are compared. */
  long compared = 0;
  long mismatched = 0;
  for (long trial = 0; trial < trials; trial++) {
    uint32_t a;
    uint32_t b;
    uint32_t c;
    int mode = (int)(trial % 4);
    if (mode == 0) {
      a = random_normal(1, 254);
      b = random_normal(1, 254);
      c = random_normal(1, 254);
    } else if (mode == 1) {
      a = random_normal(100, 154);
      b = random_normal(100, 154);
      c = random_normal(60, 200);
    } else {
      a = random_normal(64, 190);
      b = random_normal(64, 190);
      int product_exponent = (int)((a >> 23) & 0xff) + (int)((b >> 23) & 0xff) - 127;
      int offset = (int)(next_random() % 61) - 30;
      int exponent = product_exponent + offset;
      if (exponent < 1 || exponent > 254) {
        continue;
      }
      c = (next_random() & 0x807fffffu) | ((uint32_t)exponent << 23);
      if (mode == 3) {
        /* Cancel the product to within a few units in the last place */
        float product = float_of(a) * float_of(b);
        uint32_t near = bits_of(-product) + (next_random() % 9) - 4;
        if (((near >> 23) & 0xff) == 0 || ((near >> 23) & 0xff) == 255) {
          continue;
        }
        c = near;
      }
    }
    float library = fmaf(float_of(a), float_of(b), float_of(c));
    if (isnan(library)) {
      continue;
    }
    if (!isinf(library) && fabsf(library) < ldexpf(1.0f, -125)) {
      continue;
    }
    compared++;
    uint32_t result = fma_ref(a, b, c, NULL);
    if (result != bits_of(library)) {
      if (mismatched < 10) {
        printf("FAIL %08x %08x %08x gives %08x, library %08x\n", a, b, c, result, bits_of(library));
      }
      mismatched++;
    }
  }
  printf("library comparison: %ld compared, %ld mismatched\n", compared, mismatched);
  if (compared < trials / 2) {
    printf("FAIL too few comparisons\n");
    failures++;
  }

  failures += mismatched > 0;
  printf(failures ? "REFERENCE CHECK FAILED\n" : "REFERENCE CHECK PASSED\n");
  return failures ? 1 : 0;
}
