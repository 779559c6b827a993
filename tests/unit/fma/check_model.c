/* C model multiply-add against the unit vectors */

#include <stdio.h>
#include <stdint.h>

#include "dpd_model.h"

int main(int argc, char **argv)
{
  if (argc != 2) {
    fprintf(stderr, "usage: %s VECTOR_FILE\n", argv[0]);
    return 2;
  }
  FILE *file = fopen(argv[1], "r");
  if (!file) {
    perror(argv[1]);
    return 2;
  }

  /* Compare fma32 with every expected result */
  char line[256];
  long count = 0;
  long differ = 0;
  while (fgets(line, sizeof(line), file)) {
    unsigned a;
    unsigned b;
    unsigned c;
    unsigned r;
    if (line[0] == '/' || line[0] == '\n') {
      continue;
    }
    if (sscanf(line, "%x %x %x %x", &a, &b, &c, &r) != 4) {
      printf("FAIL unreadable line %ld: %s", count + 1, line);
      return 1;
    }
    uint32_t result = fma32(a, b, c);
    count++;
    if (result != r) {
      if (differ < 10) {
        printf("FAIL %08x %08x %08x: model %08x, expected %08x\n", a, b, c, result, r);
      }
      differ++;
    }
  }
  fclose(file);

  printf("%ld vectors, %ld differ\n", count, differ);
  if (count == 0 || differ != 0) {
    printf("MODEL CHECK FAILED\n");
    return 1;
  }
  printf("MODEL CHECK PASSED\n");
  return 0;
}
