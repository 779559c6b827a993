/* FP32 multiply-add reference */

#ifndef FMA_REF_H
#define FMA_REF_H

#include <stdint.h>

/* Rounding details of the last call, for counting what a vector set exercises */
struct fma_ref_info {
  int special;        /* NaN or infinity from an input */
  int exact_zero;     /* the exact sum is zero */
  int exponent;       /* unbiased exponent after rounding, before the range check */
  int guard;          /* first bit below the 24 kept bits */
  int sticky;         /* any bit below the guard */
  int round_up;       /* the kept bits were incremented */
  int carried;        /* the increment carried into the next binade */
  int flushed;        /* rounded result below 2**-126 */
  int overflow;       /* rounded result at 2**128 or above */
  int shift;          /* biased exponents a + b - c - 100 */
};

uint32_t fma_ref(uint32_t a, uint32_t b, uint32_t c, struct fma_ref_info *info);

#endif
